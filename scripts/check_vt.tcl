# SLVT share of a level

set limit 32.0

foreach name {CHECK_LEVEL CHECK_DESIGN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_vt: FAIL, $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)
if {![file readable $design]} {
    puts "check_vt: FAIL, cannot read $design"
    exit 1
}

# Collect the cell names
#
# Taps, fillers and decaps carry no logic and the netlist leaves them out,
# so the database count skips them too. Macros and partitions are no
# standard cells and are not counted.
set masters {}
if {[string match *.odb $design]} {
    if {[info commands read_db] eq ""} {
        puts "check_vt: FAIL, a database needs openroad"
        exit 1
    }
    puts "check_vt: reading $design"
    read_db $design
    foreach instance [[ord::get_db_block] getInsts] {
        set master [$instance getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
            continue
        }
        lappend masters [$master getName]
    }
} else {
    puts "check_vt: reading $design"
    set file [open $design]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $line -> master]} {
            lappend masters $master
        }
    }
    close $file
}

# Count the threshold flavours
set counts {R 0 L 0 SL 0 SRAM 0}
set physical 0
foreach master $masters {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
        continue
    }
    if {![dict exists $counts $flavour]} {
        puts "check_vt: FAIL, unknown flavour of $master"
        exit 1
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "check_vt: FAIL, no standard cell in $design"
    exit 1
}

# Report
foreach flavour {R L SL SRAM} {
    set count [dict get $counts $flavour]
    puts [format "check_vt: %-4s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "check_vt: $total standard cells in $level, $physical physical cells left out"
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "check_vt: FAIL, %s SLVT share %.1f%% against %.0f%%" $level $share $limit]
    exit 1
}
puts [format "check_vt: PASS, %s SLVT share %.1f%% against %.0f%%" $level $share $limit]
exit 0
