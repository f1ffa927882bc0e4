# Finishing stage

set ::clock_tree_built 1
set input 5_2_route.odb
if {[info exists ::env(FINISH_INPUT)]} {
    set input $::env(FINISH_INPUT)
}
source flow/common/open.tcl

# Apply the ECO stage's swaps
proc eco_swap {name master} {
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "finish: $name swapped to $master"
}
if {[info exists ::env(FINISH_ECO)]} {
    source $::env(FINISH_ECO)
}

# Fill the rows
#
# Only plain fillers go in after routing, because the decap cells have M1
# shapes that can break spacing to the routed wires.
filler_placement $::env(POST_ROUTE_FILL_CELLS)
check_placement -verbose
global_connect

# Write the final database, layout and netlist
write_db $results/6_final.odb
write_def $results/6_final.def
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# Extract, then annotate every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
}

# Report
set report_file $reports/6_final.rpt
report_worst_slack -max -digits 1 > $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_tns -min -digits 1 >> $report_file
report_clock_skew >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report_file
report_design_area >> $report_file
puts "finish:\n[exec head -4 $report_file]"
