# Hand-off timing model of one corner

set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $views $work

# Libraries of the corner
#
# The top's settings name no typical set, so it is made of the kit's
# typical cells and the views that HANDOFF_TYPICAL_LIBS lists.
if {$corner eq "typical"} {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(HANDOFF_TYPICAL_LIBS)]
} else {
    set libraries $::env([string toupper $corner]_LIB_FILES)
}
lappend libraries {*}$::env(HANDOFF_PARTITION_LIBS)

# Read one corner only
#
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output.
define_corners $corner
foreach liberty $libraries {
    read_liberty -corner $corner $liberty
}
read_db $::env(HANDOFF_DB)

# Drop the port drivers from the constraints
#
# write_timing_model would count the clock ports' driving cell into every
# arc, so the model is written from a copy without it.
set source [open $::env(SDC_FILE)]
set copy_file $work/${design}_model.sdc
set constraints [open $copy_file w]
set dropped 0
foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* [string trim $line]]} {
        incr dropped
    } else {
        puts $constraints $line
    }
}
close $source
close $constraints
puts "handoff: $dropped set_driving_cell lines left out of $copy_file"

# Read the functional mode with the tree built, then the extracted parasitics
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $copy_file
read_spef $::env(HANDOFF_SPEF)

# Keep the scan paths in the model
unset_case_analysis [get_ports scan_en]

# Write the timing model
set liberty_file $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty_file
puts "handoff: wrote $liberty_file"
