# Hand-off constraints of one mode

set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)
file mkdir $views

# Read the slow corner, with the partition models at the top
set libraries $::env(SLOW_LIB_FILES)
if {[info exists ::env(HANDOFF_PARTITION_LIBS)]} {
    lappend libraries {*}$::env(HANDOFF_PARTITION_LIBS)
}
foreach liberty $libraries {
    read_liberty $liberty
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Resolve the mode with the tree built
#
# The port delays refer to the register nearest the mean clock arrival of
# this layout, which the constraints find through the sign-off command's
# procedure at_mean_arrival. The copy written here names that register, so
# it reads without that procedure.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
puts "handoff: reading $::env(SDC_FILE) in mode $mode"
read_sdc $::env(SDC_FILE)

set sdc_file $views/${design}_$mode.sdc
write_sdc -no_timestamp $sdc_file
puts "handoff: wrote $sdc_file with [llength [all_clocks]] clocks"
