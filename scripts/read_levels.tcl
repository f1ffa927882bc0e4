# Read a level for OpenSTA

# CHECK_LEVEL names the level and CHECK_CORNER the corner (SS, TT or FF). The
# netlists and parasitics come from CHECK_SLICE_NETLIST, CHECK_SLICE_SPEF,
# CHECK_RERANK_NETLIST, CHECK_RERANK_SPEF, CHECK_TOP_NETLIST and
# CHECK_TOP_SPEF. A missing file stops the session with exit code 1.

proc fail {script text} {
    puts "$script: FAIL, $text"
    exit 1
}

proc level_file {script name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail $script "$name is not set"
    }
    if {![file readable $::env($name)]} {
        fail $script "cannot read $::env($name) ($name)"
    }
    return $::env($name)
}

set check_level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
if {$check_level ni {slice rerank top}} {
    fail $check_script "CHECK_LEVEL must be slice, rerank or top, not '$check_level'"
}
if {$check_corner ni {SS TT FF}} {
    fail $check_script "CHECK_CORNER must be SS, TT or FF, not '$check_corner'"
}

# Collect the netlists and parasitics
set partitions {}
if {$check_level eq "top"} {
    set partitions {slice rerank}
} else {
    set partitions [list $check_level]
}
set netlists {}
set parasitics {}
foreach partition $partitions {
    set upper [string toupper $partition]
    lappend netlists [level_file $check_script CHECK_${upper}_NETLIST]
    dict set parasitics $partition [level_file $check_script CHECK_${upper}_SPEF]
}
if {$check_level eq "top"} {
    lappend netlists [level_file $check_script CHECK_TOP_NETLIST]
    dict set parasitics top [level_file $check_script CHECK_TOP_SPEF]
}

# Read the kit's Liberty at the corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set repository [file normalize [file dirname [info script]]/..]
set liberty {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${check_corner}_nldm_2*.lib*]
        if {[llength $found] == 0} {
            fail $check_script "no $group $vt Liberty at $check_corner in $nldm"
        }
        lappend liberty [lindex [lsort $found] 0]
    }
}

# The SRAM views are typical only and serve every corner.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64} {
    lappend liberty $nldm/$macro.lib
}
lappend liberty $repository/views/cluster_pll_[string tolower $check_corner].lib
foreach file $liberty {
    if {![file readable $file]} {
        fail $check_script "cannot read $file"
    }
}
puts "$check_script: reading [llength $liberty] Liberty files at $check_corner"
foreach file $liberty {
    read_liberty $file
}

# Link the level
#
# The top's netlist names the partitions as modules without a body, and
# the partitions' own netlists give them one, so the design links flat.
foreach netlist $netlists {
    puts "$check_script: reading $netlist"
    read_verilog $netlist
}
link_design flurries_$check_level

# Annotate the parasitics, each partition's under every instance of it
#
# ORFS writes one SPEF for the single RC set of the kit, so the same file
# serves every corner.
proc annotate {file args} {
    puts "$::check_script: reading $file $args"
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    if {$divider ne ""} {
        sta::set_path_divider $divider
    }
    read_spef {*}$args $file
    sta::set_path_divider /
}

if {$check_level eq "top"} {
    annotate [dict get $parasitics top]
    set instances [get_cells -quiet {u_slice0 u_slice1 u_slice2 u_slice3 u_rerank}]
    if {[llength $instances] != 5} {
        fail $check_script "the top netlist holds [llength $instances] of the 5 partition instances"
    }
    foreach instance $instances {
        set partition [string map {flurries_ {}} [get_property $instance ref_name]]
        set name [get_full_name $instance]
        annotate [dict get $parasitics $partition] -path $name
    }
} else {
    annotate [dict get $parasitics $check_level]
}
