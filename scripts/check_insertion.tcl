# Clock insertion delay

set check_script check_insertion
source [file dirname [info script]]/read_levels.tcl

# Limits in ps
#
# The specification's 595 ps runs from the PLL output to every sink,
# partitions included. A partition alone is held to its share of it.
if {$check_level eq "top"} {
    set limit 595.0
    set source_name u_pll/clk_out
} else {
    set limit 250.0
    set source_name clk_core
}
if {[info exists ::env(CHECK_LIMIT_PS)] && $::env(CHECK_LIMIT_PS) ne ""} {
    set limit $::env(CHECK_LIMIT_PS)
}

# Constrain the functional mode with a built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set constraints $repository/constraints/flurries_$check_level.sdc
puts "$check_script: reading $constraints in mode func"
source $constraints
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk_core]
if {[llength $clock] != 1} {
    fail $check_script "the constraints define no clk_core"
}

# Find the clock source
if {$check_level eq "top"} {
    set source [get_pins -quiet $source_name]
} else {
    set source [get_ports -quiet $source_name]
    if {[llength $source] == 1} {
        set source [sta::get_port_pin $source]
    }
}
if {[llength $source] != 1} {
    fail $check_script "no clock source $source_name"
}
set source_arrival [get_property $source arrival_max_rise]
puts [format "%s: clock arrival at %s %.1f ps" $check_script $source_name $source_arrival]

# Collect the sinks
#
# Clock gates pass the clock on and are no sinks. Every clock pin of an
# SRAM counts, because the read and write clocks of a register file are
# both on the core tree inside the partitions.
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set sram_pins 0
foreach instance [get_cells -hierarchical *] {
    if {![string match fake* [get_property $instance ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_clock] && "clk_core" in [lmap item [get_property $pin clocks] {get_name $item}]} {
            dict set sinks [get_full_name $pin] $pin
            incr sram_pins
        }
    }
}
puts "$check_script: [dict size $sinks] sinks on clk_core, $sram_pins of them SRAM clock pins"
if {[dict size $sinks] == 0} {
    fail $check_script "no register or SRAM clock pin on clk_core"
}

# Measure the late rising arrival at each sink
set count 0
set total 0.0
set unreached {}
set minimum {}
set maximum {}
set groups {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreached $name
        continue
    }
    set latency [expr {$arrival - $source_arrival}]
    incr count
    set total [expr {$total + $latency}]
    if {$minimum eq "" || $latency < [lindex $minimum 0]} {
        set minimum [list $latency $name]
    }
    if {$maximum eq "" || $latency > [lindex $maximum 0]} {
        set maximum [list $latency $name]
    }
    set group [lindex [split $name ./] 0]
    if {![regexp {^u_(slice\d|rerank)$} $group]} {
        set group top
    }
    if {![dict exists $groups $group] || $latency > [dict get $groups $group]} {
        dict set groups $group $latency
    }
}

# Report
puts [format "%s: %s at %s from %s, OCV and constraints of mode func" \
    $check_script $check_level $check_corner $source_name]
puts [format "%s: minimum %.1f ps at %s" $check_script {*}$minimum]
puts [format "%s: mean    %.1f ps over %d sinks" $check_script [expr {$total / $count}] $count]
puts [format "%s: maximum %.1f ps at %s" $check_script {*}$maximum]
if {$check_level eq "top"} {
    foreach group [lsort [dict keys $groups]] {
        puts [format "%s: latest sink in %-8s %.1f ps" $check_script $group [dict get $groups $group]]
    }
}
foreach name [lrange $unreached 0 9] {
    puts "$check_script: MISS no clock arrival at $name"
}
if {[llength $unreached] > 0 || [lindex $maximum 0] > $limit} {
    puts [format "%s: FAIL, maximum %.1f ps against %.1f ps, %d sinks without a clock" \
        $check_script [lindex $maximum 0] $limit [llength $unreached]]
    exit 1
}
puts [format "%s: PASS, maximum %.1f ps against %.1f ps" $check_script [lindex $maximum 0] $limit]
exit 0
