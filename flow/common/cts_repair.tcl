# Timing repair after the clock tree

set ::clock_tree_built 1
set input 4_2_stitch.odb
source flow/common/open.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $reports/4_cts_latency.rpt

# Repair setup, then hold at both corners
#
# scan_en is left free during repair, so that the scan links get their
# hold buffers too. The platform bars the delay cells (HB*), which are freed
# for hold repair alone and take several buffers' place.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]

# Legalize
#
# At the top, hold buffers on the nets across the re-rank land over the
# partition, further from a row than the default search reaches.
set displacement {}
if {[info exists ::env(DETAIL_PLACE_MAX_DISPLACEMENT)]} {
    set displacement [list -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)]
}
detailed_placement {*}$displacement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report
report_worst_slack -max -digits 1 > $reports/4_cts.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts.rpt
report_tns -max -digits 1 >> $reports/4_cts.rpt
report_checks -path_delay max -group_path_count 3 -format end >> $reports/4_cts.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $reports/4_cts.rpt
puts "cts_repair:\n[exec head -3 $reports/4_cts.rpt]"

write_db $results/4_cts.odb
