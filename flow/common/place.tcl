# Global placement stage

set input 2_4_pdn.odb
source flow/common/open.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place without ports, then order the ports by their cells
puts "place: first pass, density $::env(PLACE_DENSITY)"
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/common/pins.tcl
set pin_spacing {}
if {[info exists ::env(PIN_MIN_DISTANCE)]} {
    set pin_spacing [list -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks]
}
place_pins -hor_layers $::env(PIN_HOR_LAYERS) -ver_layers $::env(PIN_VER_LAYERS) {*}$pin_spacing

# Place with timing
puts "place: timing-driven pass"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Buffer scan_en as a tree
#
# scan_en reaches every scan flop and clock gate. Left to repair_design, its
# long nets came out of extraction up to 30% slower than the estimate and
# over the slew limit, so a tree of small groups is built here instead: each
# buffer drives at most 24 sinks, split by location at the median.
proc split_by_location {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sinks {}
foreach pin [$scan_net getITerms] {
    lassign [[$pin getInst] getLocation] x y
    lappend sinks [list $pin $x $y]
}
set level 0
set limit 24
while {[llength $sinks] > 12} {
    set next {}
    set index 0
    foreach group [split_by_location $sinks $limit] {
        set name "scan_en_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink pin x y
            $pin disconnect
            $pin connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_net
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "place: scan_en level $level, $index buffers"
    set sinks $next
    set level [expr {$level + 1}]
    set limit 12
}

# Buffer long and high-fanout nets
#
# The constraints hold scan_en constant outside shift, and repair_design
# leaves a constant net unbuffered, so its case analysis is lifted for the
# repair and restored after it.
estimate_parasitics -placement
set scan_enable_case [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis $scan_enable_case [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose

# Connect the supplies of the new buffers
global_connect
estimate_parasitics -placement

write_db $results/3_place.odb
source flow/common/report.tcl
