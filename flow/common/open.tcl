# Stage database loading

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
source $::env(PLATFORM_TCL)

# Read both corners, with the partition models at the top
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    set libraries $::env([string toupper $corner]_LIB_FILES)
    if {[info exists ::env(PARTITION_[string toupper $corner]_LIBS)]} {
        lappend libraries {*}$::env(PARTITION_[string toupper $corner]_LIBS)
    }
    foreach liberty $libraries {
        read_liberty -corner $corner $liberty
    }
}

# Read database and constraints
puts "open: $results/$input"
read_db $results/$input
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
source $::env(PLATFORM_DIR)/setRC.tcl

# Scale the layer estimates to the extraction
#
# LAYER_RC gives a layer's resistance and capacitance per um in the units of
# the platform's setRC.tcl, where a level's long nets extract well above them.
if {[info exists ::env(LAYER_RC)]} {
    foreach {layer resistance capacitance} $::env(LAYER_RC) {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    puts "open: layer estimates of [expr {[llength $::env(LAYER_RC)] / 3}] layers from LAYER_RC"
}

# Estimate signal wires on a routing layer of the level's own
#
# At the top the long nets run over the re-rank on M7, and the platform's
# average (32 ohm/um) made repair buffer them where no row is.
if {[info exists ::env(SIGNAL_RC_LAYER)]} {
    set_wire_rc -signal -layer $::env(SIGNAL_RC_LAYER)
}

# Hold the paths into a partition's inputs to its port budget
#
# PORT_BUDGET_LIMITS lists instances with a limit in ps. A partition's view
# times each input against the partition's own inner path, so the stages see
# only the slack that the partition leaves behind the pin, not its budget.
# Every path to the driver of a net into a data input of the instance (all
# inputs but clk_core and scan_*) is held to the limit from the launching
# register's clock pin. The driver's output is the endpoint, because at the
# partition's pin the view's setup value would be taken off the limit.
# -probe keeps the paths through the driver timed to their own endpoints:
# without it they ended at the driver, and on T39 the flow no longer timed
# the reset from the top's register through the re-rank's rst_n driver to
# slices 1 and 3, whose pins sign-off then read 8.5 ps short of setup. The
# tool warns (STA-1551) that such a pin is not a valid endpoint, and times
# it as one. The level's constraints, which sign-off reads, do not have
# these limits; make check-flat judges the budgets.
if {[info exists ::env(PORT_BUDGET_LIMITS)] && $::env(PORT_BUDGET_LIMITS) ne ""} {
    foreach {instance limit} $::env(PORT_BUDGET_LIMITS) {
        if {![string is double -strict $limit] || $limit <= 0} {
            error "open: PORT_BUDGET_LIMITS gives $instance the limit '$limit'"
        }
        set drivers {}
        foreach pin [get_pins -quiet $instance/*] {
            set port [get_property $pin lib_pin_name]
            if {[get_property $pin direction] ne "input" || $port eq "clk_core" || [string match scan_* $port]} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
                lappend drivers $driver
            }
        }
        if {[llength $drivers] == 0} {
            error "open: PORT_BUDGET_LIMITS names $instance, which has no driven data input"
        }
        set_max_delay -probe -ignore_clock_latency -to $drivers $limit
        puts "open: [llength $drivers] drivers of $instance's data inputs held to $limit ps"
    }
}
