# Partition timing view and abstract

set results $::env(RESULTS_DIR)
set corner $::env(ABSTRACT_CORNER)
set source_db $::env(ABSTRACT_DB)
set view_name $::env(ABSTRACT_NAME)
source $::env(PLATFORM_TCL)

# Read one corner
#
# Each corner is written in a session of its own, because with several
# loaded every view gets the slow corner's clock-to-output.
define_corners $corner
foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $liberty
}
read_db $source_db
set block [ord::get_db_block]
puts "abstract: [$block getName] from $source_db at the $corner corner"

# Constraints without driving cells
#
# The model would count the driving cell into every arc (25 ps here), so a
# copy of the partition SDC without set_driving_cell is read.
set channel [open $::env(SDC_FILE)]
set constraints [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $constraints "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set abstract_sdc $results/${view_name}_${corner}.sdc
set channel [open $abstract_sdc w]
puts $channel [join $kept "\n"]
close $channel
puts "abstract: $dropped set_driving_cell lines left out of $abstract_sdc"
read_sdc $abstract_sdc

# Propagate the clock of a partition past its clock tree stage
#
# A partition that is not routed yet can give its view from the clock tree
# stage, with the tree's latency in it, so that the top's tree starts from
# the partition's real clock pin load.
if {[regexp {^[456]_} [file tail $source_db]]} {
    set_propagated_clock [all_clocks]
    puts "abstract: clock propagated through the partition's tree"
}

# Parasitics of a placed partition
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set placed 1
        break
    }
}
if {$placed} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    puts "abstract: cells are not placed, the view has no wire delay"
}

# Write the views
#
# The model must not hold the source latency of the partition's clock port.
# Setup values are written at the input slew budget and hold values at an
# ideal slew (flow/common/view_budget.tcl).
set_clock_latency -source 0 [all_clocks]
source flow/common/view_budget.tcl
write_budgeted_model ${view_name}_${corner} [$block getName] $results/${view_name}_${corner}.lib \
    $::env(VIEW_INPUT_SLEW)
puts "abstract: wrote $results/${view_name}_${corner}.lib"

if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
    source flow/common/abstract_lef.tcl
    abstract_lef $results/${view_name}.lef $::env(ABSTRACT_PIN_CLEARANCE)
}
