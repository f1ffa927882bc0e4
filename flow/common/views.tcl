# Partition views

set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set views [file normalize $::env(WORK_HOME)/views]
file mkdir $views
set design $::env(DESIGN_NAME)

# Read one corner only
#
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which hides hold misses at the top.
define_corners $corner
foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $liberty
}
read_db $results/6_final.odb

# Drop the port drivers from the constraints
#
# write_timing_model would count the clock port's driving cell into every
# arc, so the views are written from a copy of the constraints without it.
set source [open $::env(SDC_FILE)]
set constraints [open $views/${design}_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $constraints $line
    }
}
close $source
close $constraints

# Read the constraints with the tree built, then the extracted parasitics
set ::clock_tree_built 1
read_sdc $views/${design}_views.sdc
read_spef $results/6_final.spef

# Keep the scan paths in the model
#
# The constraints hold scan_en at 0 in the functional mode. It is freed
# here, so that the top can time scan_in and scan_out in shift mode from
# the same view.
unset_case_analysis [get_ports scan_en]

# Write the timing model at the input slew budget
#
# Setup values at VIEW_INPUT_SLEW on every data input, hold values at an
# ideal slew, and that slew as each data input's limit
# (flow/common/view_budget.tcl).
source flow/common/view_budget.tcl
write_budgeted_model ${design}_$corner $design $views/${design}_$corner.lib $::env(VIEW_INPUT_SLEW)
puts "views: $views/${design}_$corner.lib"

# Write the abstract once
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: $views/$design.lef"
}
