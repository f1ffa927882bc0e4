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
set block_masters {}
if {[info exists ::env(ROUTE_OVER_BLOCKS)]} {
    foreach name $::env(ROUTE_OVER_BLOCKS) {
        set master [[ord::get_db] findMaster $name]
        lappend block_masters $master [$master getType]
        $master setType CORE
    }
}
estimate_parasitics -global_routing
foreach {master type} $block_masters {
    $master setType $type
}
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

# Legalize the new and resized cells only
set displacement {}
if {[info exists ::env(DETAIL_PLACE_MAX_DISPLACEMENT)]} {
    set displacement [list -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)]
}
global_route -start_incremental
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

# Route in detail with the flow's settings
set route_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
}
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
    error "eco_timing: unrouted nets remain"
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
