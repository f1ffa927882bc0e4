# Timing ECO stage

set ::clock_tree_built 1
set input 5_2_route.odb
source flow/common/open.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Report slack and limits at every corner
proc eco_figures {when} {
    set lines {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        lappend lines [format "%s, %s: setup %s ps, hold %s ps, setup TNS %s ps, hold TNS %s ps" \
            $when $corner \
            [sta::format_time [sta::worst_slack_scene $scene max] 1] \
            [sta::format_time [sta::worst_slack_scene $scene min] 1] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
    }
    lappend lines [format "%s: %d setup and %d hold endpoints failing, %d slew and %d capacitance violations" \
        $when [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    foreach line $lines {
        puts "eco_timing: $line"
    }
    return $lines
}

# Remove fillers
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers > 0} {
    remove_fillers
}
puts "eco_timing: $fillers fillers removed"

# Extract the input in a session of its own
#
# Extraction rewrites every wire in path order and drops the router's patch
# shapes (all 50,376 on the slice), so a database written after it loses
# shapes. The first extraction therefore runs on the input file in a child
# session, and the second comes after write_db.
set extract_script $::env(OBJECTS_DIR)/5_3_timing_extract.tcl
set script [open $extract_script w]
puts $script [list read_db $results/$input]
puts $script "define_process_corner -ext_model_index 0 X"
puts $script [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $script [list write_spef $results/5_3_timing_in.spef]
close $script
puts "eco_timing: extracting $input"
exec {*}$::env(OPENROAD_CMD) -no_splash $extract_script >@ stdout 2>@ stderr

# Annotate every corner over the global routes
#
# The extracted values stand for every net that repair leaves as it is, and
# the nets it changes are estimated on their new global routes. As in the
# global route stage, partition masters count as class CORE while the
# routing grid is built, so that only their blockages take capacity.
source $::env(FASTROUTE_TCL)
if {[info exists ::env(GLOBAL_ROUTE_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
}
proc with_blocks_as_core {script} {
    set block_masters {}
    if {[info exists ::env(ROUTE_OVER_BLOCKS)]} {
        foreach name $::env(ROUTE_OVER_BLOCKS) {
            set master [[ord::get_db] findMaster $name]
            lappend block_masters $master [$master getType]
            $master setType CORE
        }
    }
    uplevel 1 $script
    foreach {master type} $block_masters {
        $master setType $type
    }
}
with_blocks_as_core {estimate_parasitics -global_routing}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_3_timing_in.spef
}
set_propagated_clock [all_clocks]
set figures_before [eco_figures before]

# Record every cell
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
}
puts "eco_timing: [dict size $cells] cells recorded"

# Clock the scan ports' registers nearer their clock's mean arrival
#
# Sign-off holds the registers on a clock's port paths within 5% of the
# period (46.9 ps) of the mean arrival at all of the clock's registers, at
# every corner. The core chains start and end beside the clock root, and on
# T19 with the ECO both port registers of one chain were clocked 61.9 ps
# before the mean. Each register that the extracted timing here puts more
# than port_skew_target before the mean gets buffers on its clock pin, one
# at a time, until it is within that distance.
set port_skew_target 20.0
set port_skew_cell BUFx2_ASAP7_75t_R

# Registers reached from a scan port through buffers and inverters
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {incr inputs}
        if {[$iterm isOutputSignal]} {incr outputs}
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}
proc port_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found [$inst getName]
        } elseif {$depth < 12 && [is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[port_loads [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}
proc port_driver {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return [list [$inst getName]]
        }
        if {$depth < 12 && [is_repeater $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    return [port_driver [$in getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return {}
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[string match {scan_in\[*} [$bterm getName]]} {
        lappend port_registers {*}[port_loads $net 0]
    } elseif {[string match {scan_out\[*} [$bterm getName]]} {
        lappend port_registers {*}[port_driver $net 0]
    }
}
set port_registers [lsort -unique $port_registers]

# Their clock pins as the timer names them, and each clock's mean arrival
set port_clock_pins {}
set means [dict create]
foreach clock [all_clocks] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$db_inst getMaster] isBlock]} continue
        if {[$db_inst getName] in $port_registers} {
            lappend port_clock_pins $pin $db_inst [get_name $clock]
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count > 0} {
        dict set means [get_name $clock] [expr {$sum / $count}]
    }
}

# Set up the detailed placer's grid
#
# insert_buffer legalizes its buffer, and without the grid it crashed in
# Opendp::pointOffMacro.
check_placement

set port_buffers 0
foreach {clock_pin db_inst clock_name} $port_clock_pins {
    set mean [dict get $means $clock_name]
    set first [get_property $clock_pin arrival_max_rise]
    set arrival $first
    set added 0
    while {$arrival < $mean - $port_skew_target && $added < 6} {
        incr added
        incr port_buffers
        insert_buffer -buffer_cell $port_skew_cell -load_pins [list $clock_pin] \
            -buffer_name eco_port_skew_$port_buffers
        set arrival [get_property $clock_pin arrival_max_rise]
    }
    puts [format "eco_timing: port register %s (%s) clocked at %.1f ps, mean %.1f ps; %d buffers, now %.1f ps" \
        [$db_inst getName] $clock_name $first $mean $added $arrival]
}
puts "eco_timing: [llength $port_registers] scan port registers, $port_buffers clock buffers added"

# Repair slew and capacitance, then setup, then hold
#
# scan_en is left free during repair and the delay cells serve hold repair
# alone, as in the clock tree stage. The case value is set again for the
# report, so that the figures compare with the finishing stage's.
set setup_margin 5
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
set scan_en_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set count [llength [$block getInsts]]

# Free test_mode for the slew repair alone
#
# Its case value keeps the resizer off its net, which reaches both hub
# banks, and sign-off read 0.78 ns of slew there at the top. With the value
# freed for the whole repair, the test clock would reach every core register.
set test_mode_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports test_mode]]]
unset_case_analysis [get_ports test_mode]
repair_design
if {$test_mode_value in {0 1}} {
    set_case_analysis $test_mode_value [get_ports test_mode]
}
puts "eco_timing: design repair done, [expr {[llength [$block getInsts]] - $count}] cells added"
set count [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "eco_timing: setup repair to $setup_margin ps done, [expr {[llength [$block getInsts]] - $count}] cells added"
set count [llength [$block getInsts]]
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
puts "eco_timing: hold repair to $::env(HOLD_MARGIN) ps done, [expr {[llength [$block getInsts]] - $count}] cells added"
if {$scan_en_value in {0 1}} {
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# Hold every kept cell in place
#
# A cell that only changed threshold flavor keeps its layout and place.
set locked {}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} {
        incr added
        continue
    }
    set master_before [dict get $cells $name]
    dict unset cells $name
    if {$master ne $master_before} {
        if {[regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} $master_before {}]} {
            incr resized
            continue
        }
        incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco_timing: $added cells added, $resized resized, $swapped swapped in flavor, [dict size $cells] removed"

# Empty the top row
#
# Its VSS rail lies on the die's north edge, where the grid has no vias to
# the straps (PDN-0195), and hold buffers in that row gave T19 its worst
# VSS drop (4.81%). The row is removed and its cells are legalized into the
# rows below with the new cells.
set top_edge 0
foreach row [$block getRows] {
    set top_edge [expr {max($top_edge, [[$row getBBox] yMax])}]
}
set top_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] == $top_edge} {
        odb::dbRow_destroy $row
        incr top_rows
    }
}
set moved_up 0
set row_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getBBox] yMax] != $top_edge || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        odb::dbInst_destroy $inst
        incr row_cells
    } elseif {$inst in $locked} {
        $inst setPlacementStatus PLACED
        incr moved_up
    }
}
puts "eco_timing: $top_rows top rows removed with their $row_cells end and tap cells, $moved_up cells to move out of them"

# Legalize the new and resized cells only
set displacement {}
if {[info exists ::env(DETAIL_PLACE_MAX_DISPLACEMENT)]} {
    set displacement [list -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)]
}
with_blocks_as_core {global_route -start_incremental}
detailed_placement {*}$displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco_timing: [llength $locked] cells held in place"

# Route the changed nets globally
set congestion_args {}
if {[info exists ::env(GLOBAL_ROUTE_ALLOW_CONGESTION)] && $::env(GLOBAL_ROUTE_ALLOW_CONGESTION)} {
    set congestion_args -allow_congestion
}
global_route -end_incremental {*}$congestion_args -congestion_report_file $reports/5_3_timing_congestion.rpt

# Stop on a signal net without a global route
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "eco_timing: [llength $unguided] nets have no global route, first [lrange $unguided 0 9]"
}

# Remove every signal wire
#
# The detailed router does not resume cleanly from kept wires. On the
# unchanged routed slice it stopped with DRT-1231 at a scan enable pin, and
# with only the changed nets' wires removed it rerouted clock trunk pins far
# from any change and ended with 110 violations. Every net is therefore
# routed again on its global route, as in the detailed route stage.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "eco_timing: wires of $destroyed nets removed"

# Route in detail to the router's normal iteration count
#
# The detailed route stage stops after DETAILED_ROUTE_END_ITERATION passes
# (6 at the top). The ECO's route does not: on T19 its one violation left
# after seven passes (a signal wire over a VSS strap on M7) reached the
# GDS as a short.
set route_args {}
file delete $reports/5_3_timing_drc.rpt
detailed_route -output_drc $reports/5_3_timing_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$route_args
set violations 0
if {[file exists $reports/5_3_timing_drc.rpt]} {
    set drc [open $reports/5_3_timing_drc.rpt]
    set violations [regexp -all {violation type:} [read $drc]]
    close $drc
}
puts "eco_timing: detailed route ended with $violations violations"

# Stop on unrouted nets
if {![design_is_routed]} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    error "eco_timing: unrouted nets remain, [llength $unrouted] without wires, first [lrange $unrouted 0 9]"
}
global_connect
write_db $results/5_3_timing.odb

# Extract the result and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_3_timing.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_3_timing.spef
}
set figures_after [eco_figures after]
set report_file $reports/5_3_timing.rpt
set report [open $report_file w]
puts $report [join $figures_before \n]
puts $report "changes: $added cells added, $resized resized, $swapped swapped in flavor,\
    [dict size $cells] removed, $destroyed nets routed again"
puts $report "detailed route: $violations violations"
puts $report [join $figures_after \n]
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file
