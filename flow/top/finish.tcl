# Top finishing steps
#
# Sourced by the finishing stage (FINISH_ECO): the flavor swaps of the swap
# ECO stage (flow/common/eco_swap.tcl), then the names.
set swaps_file $results/5_4_swaps.tcl
if {![file exists $swaps_file]} {
    error "finish: no swap list $swaps_file"
}
source $swaps_file
source flow/top/names.tcl
