# Global route stage

set ::clock_tree_built 1
set input 4_cts.odb
source flow/common/open.tcl

set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(GLOBAL_ROUTE_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
}

# Move ports off the supply straps
#
# The pin placer does not see the M6 straps at the die edge, so a few
# ports land on or beside one. Each is stepped along the edge by whole
# tracks until it clears every strap and every other port.
#
# With PORT_STRAP_END_REACH (um), a strap that ends that close to the die's
# edge counts as reaching it where a port is kept only one spacing from the
# straps. At the top such a port stood 56 nm above a strap end and had no way
# out but through the strap (T18, m_axi_rdata[60], a short on M5). With the
# full clearance that place is refused anyway, and extending the straps
# there too left a port of T19 no place between its neighbours.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_reach 0
if {[info exists ::env(PORT_STRAP_END_REACH)]} {
    set edge_reach [expr {round($::env(PORT_STRAP_END_REACH) * [$block getDbUnitsPerMicron])}]
}
set shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set x1 [expr {[$box xMin] - [$die xMin] < $edge_reach ? [$die xMin] : [$box xMin]}]
                set y1 [expr {[$box yMin] - [$die yMin] < $edge_reach ? [$die yMin] : [$box yMin]}]
                set x2 [expr {[$die xMax] - [$box xMax] < $edge_reach ? [$die xMax] : [$box xMax]}]
                set y2 [expr {[$die yMax] - [$box yMax] < $edge_reach ? [$die yMax] : [$box yMax]}]
                dict lappend shapes [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] supply [list $x1 $y1 $x2 $y2]]
            }
        }
    }
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend ports [list $bterm $bpin $box]
            dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
        }
    }
}

# A supply shape keeps at least the layer's spacing for its width: next to
# an M5 strap of 0.12 um the rule asks 72 nm, three times the layer's least
# spacing (the LEF's spacing table).
proc blocked {layer shapes name x1 y1 x2 y2 gap} {
    global supply_gap wanted_gap
    foreach shape $shapes {
        lassign $shape a1 b1 a2 b2 owner reach
        set clearance $gap
        if {$owner eq "supply"} {
            set clearance [expr {max($gap, $supply_gap, [$layer getSpacing [expr {min($a2 - $a1, $b2 - $b1)}] 0])}]
            if {$supply_gap < $wanted_gap} {
                lassign $reach a1 b1 a2 b2
            }
        }
        if {$owner ne $name && $x1 < $a2 + $clearance && $a1 < $x2 + $clearance &&
            $y1 < $b2 + $clearance && $b1 < $y2 + $clearance} {
            return 1
        }
    }
    return 0
}

# Keep a partition's ports clear of its strap ends
#
# The top reaches a partition port by a via inside the port's opening. A
# port 50 nm from a slice's M6 strap left the top's detailed router no path
# (DRT-0255), so partitions keep their ports PORT_STRAP_CLEARANCE um away.
set supply_gap 0
if {[info exists ::env(PORT_STRAP_CLEARANCE)]} {
    set supply_gap [expr {round($::env(PORT_STRAP_CLEARANCE) * [$block getDbUnitsPerMicron])}]
}
set wanted_gap $supply_gap

set moved 0

# Keep the order of the ports along the recorded edges
#
# A step of several tracks could carry a port past its neighbour, which
# broke the recorded north-edge pin order in T15. On the edges named in
# PORT_ORDER_EDGES a position is refused if another port on the same edge
# lies between the old and the new one.
set order_edges {}
if {[info exists ::env(PORT_ORDER_EDGES)]} {
    set order_edges $::env(PORT_ORDER_EDGES)
}
set other_layers [dict create M5 M7 M7 M5]
proc edge_of {box die} {
    if {[$box yMax] == [$die yMax]} {return north}
    if {[$box yMin] == [$die yMin]} {return south}
    if {[$box xMin] == [$die xMin]} {return west}
    return east
}
proc passes_port {block die name edge along_y from to} {
    foreach other [$block getBTerms] {
        if {[$other getName] eq $name || [$other getSigType] in {POWER GROUND}} continue
        foreach other_pin [$other getBPins] {
            set other_box [$other_pin getBBox]
            if {[edge_of $other_box $die] ne $edge} continue
            set centre [expr {$along_y ? ([$other_box yMin] + [$other_box yMax]) / 2 : ([$other_box xMin] + [$other_box xMax]) / 2}]
            if {$centre > min($from, $to) && $centre < max($from, $to)} {
                return 1
            }
        }
    }
    return 0
}
foreach port $ports {
    lassign $port bterm bpin box
    set layer [$box getTechLayer]
    set layer_name [$layer getName]
    if {![dict exists $shapes $layer_name]} continue
    set gap [$layer getSpacing]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set name [$bterm getName]
    if {![blocked $layer [dict get $shapes $layer_name] $name $x1 $y1 $x2 $y2 $gap]} continue

    # Step along the edge that holds the port
    #
    # Where the full clearance leaves no place short of a neighbouring port,
    # the port is placed at the rule's spacing from the strap instead.
    set pitch [$layer getPitch]
    set along_y [expr {$x1 == [$die xMin] || $x2 == [$die xMax]}]
    set found 0
    set wanted_gap $supply_gap
    foreach supply_gap [lsort -unique -integer -decreasing [list $wanted_gap 0]] {
        for {set step 1} {$step <= 200 && !$found} {incr step} {
            foreach sign {1 -1} {
                set offset [expr {$sign * $step * $pitch}]
                if {$along_y} {
                    set box_new [list $x1 [expr {$y1 + $offset}] $x2 [expr {$y2 + $offset}]]
                } else {
                    set box_new [list [expr {$x1 + $offset}] $y1 [expr {$x2 + $offset}] $y2]
                }
                set edge [edge_of $box $die]
                set from [expr {$along_y ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
                set to [expr {$from + $offset}]
                if {![blocked $layer [dict get $shapes $layer_name] $name {*}$box_new $gap] &&
                    !($edge in $order_edges && [passes_port $block $die $name $edge $along_y $from $to])} {
                    set found 1
                    break
                }
            }
        }
        if {$found} break
    }
    set used_gap $supply_gap
    set supply_gap $wanted_gap

    # Take the edge's other pin layer in place
    #
    # Between the read-data SRAMs an M5 port can stand on a strap pair between
    # two M7 neighbours, with no M5 track clear of the straps short of passing
    # a neighbour (m_axi_rdata[168] on the first full run after the grid set
    # the ports aside). Such a port keeps its place in the order and moves to
    # the nearest track of the other layer, if that is clear.
    set edge [edge_of $box $die]
    if {!$found && $edge in $order_edges && [dict exists $other_layers $layer_name]} {
        set other_name [dict get $other_layers $layer_name]
        set other [[[ord::get_db] getTech] findLayer $other_name]
        lassign [lrange [[$block findTrackGrid $other] getGridPatternX 0] 0 2] origin count step
        set centre [expr {($x1 + $x2) / 2}]
        set centre [expr {$origin + $step * round(($centre - $origin) / double($step))}]
        set half_width [expr {[$other getWidth] / 2}]
        set box_new [list [expr {$centre - $half_width}] $y1 [expr {$centre + $half_width}] $y2]
        set other_shapes [expr {[dict exists $shapes $other_name] ? [dict get $shapes $other_name] : {}}]
        if {![blocked $other $other_shapes $name {*}$box_new [$other getSpacing]]} {
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $other {*}$box_new
            dict lappend shapes $other_name [list {*}$box_new $name]
            puts "global_route: port $name moved from $layer_name to $other_name in place, off a strap"
            incr moved
            continue
        }
    }
    if {!$found} {
        error "global_route: no free place for port $name on $layer_name"
    }
    if {$used_gap < $wanted_gap} {
        puts "global_route: port $name kept at the rule's spacing from the strap, its neighbours leave no more"
    }
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$box_new
    dict lappend shapes $layer_name [list {*}$box_new $name]
    puts "global_route: port $name moved [expr {$offset / double([$block getDbUnitsPerMicron])}] um off a strap on $layer_name"
    incr moved
}
puts "global_route: $moved ports moved off the supply straps"

# Route
pin_access

# Let the router use the layer above each partition
source flow/common/blocks_as_core.tcl
set congestion_args {}
set iterations 50
if {[info exists ::env(GLOBAL_ROUTE_ALLOW_CONGESTION)] && $::env(GLOBAL_ROUTE_ALLOW_CONGESTION)} {
    set congestion_args -allow_congestion
    set iterations 10
}
with_blocks_as_core {
    global_route -congestion_iterations $iterations -congestion_report_file $reports/5_1_congestion.rpt -verbose {*}$congestion_args
}

# Legalize with the level's search range
#
# At the top, repair buffers on the nets across the re-rank land over the
# partition, further from a row than the default search reaches (DPL-0036).
set displacement {}
if {[info exists ::env(DETAIL_PLACE_MAX_DISPLACEMENT)]} {
    set displacement [list -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)]
}

# Repair slew and timing on the routed estimate
#
# scan_en stays free for the repair and the delay cells serve hold repair
# alone, as in the clock tree stage. Slew is repaired with a 25% margin,
# because the extracted scan_en nets came out up to 30% slower than this
# estimate. GRT_SLEW_MARGIN sets another margin for a level.
set grt_slew_margin 25
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
    set grt_slew_margin $::env(GRT_SLEW_MARGIN)
}
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $grt_slew_margin -cap_margin 10
global_route -start_incremental
detailed_placement {*}$displacement
global_route -end_incremental {*}$congestion_args -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
global_route -start_incremental
detailed_placement {*}$displacement
global_route -end_incremental {*}$congestion_args -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_1_grt.rpt
report_worst_slack -min -digits 1 >> $reports/5_1_grt.rpt
report_tns -max -digits 1 >> $reports/5_1_grt.rpt
report_checks -path_delay max -group_path_count 3 -format end >> $reports/5_1_grt.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $reports/5_1_grt.rpt
puts "global_route:\n[exec head -3 $reports/5_1_grt.rpt]"

write_db $results/5_1_grt.odb
