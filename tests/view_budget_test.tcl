# Test of the partition view merge (flow/common/view_budget.tcl)
#
# The timing commands are replaced by stand-ins that copy small Liberty
# texts from tests/cases/view_budget: ideal.lib plays the model at an ideal
# input edge and budget.lib the model at the budget slew. The merge must take
# the hold value from the first and the setup value from the second and put
# the limit on the pin, and it must stop when the ideal model lacks a group
# (short.lib).

set cases [file normalize [file join [file dirname [info script]] cases view_budget]]
set work [file join [pwd] build view_budget_test]
file mkdir $work

proc all_inputs {args} { return {a} }
proc get_full_name {port} { return $port }
proc set_input_transition {value ports} { set ::input_slew $value }
proc write_timing_model {args} {
    set source [expr {$::input_slew == 0 ? $::ideal_model : "$::cases/budget.lib"}]
    file copy -force $source [lindex $args end]
}
source [file join [file dirname [info script]] .. flow common view_budget.tcl]

set failures 0
proc expect {what condition} {
    if {$condition} {
        puts "view_budget_test: PASS $what"
    } else {
        puts "view_budget_test: FAIL $what"
        incr ::failures
    }
}

# Good pair
set ::ideal_model $cases/ideal.lib
write_budgeted_model x x $work/good.lib 200
set channel [open $work/good.lib]
set merged [read $channel]
close $channel
expect "hold value from the ideal model" [regexp {hold_rising;\s*rise_constraint\(scalar\) \{\s*values\("1\.0"\)} $merged]
expect "setup value from the budgeted model" [regexp {setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("9\.0"\)} $merged]
expect "slew limit on the data input" [regexp {direction : input;\s*max_transition : 200;} $merged]

# Models that differ
set ::ideal_model $cases/short.lib
set stopped [catch {write_budgeted_model x x $work/bad.lib 200} message]
expect "stops on models that differ ($message)" [expr {$stopped && [string match "*timing groups in the two models*" $message]}]

if {$failures > 0} {
    puts "view_budget_test: $failures failed"
    exit 1
}
puts "view_budget_test: all passed"
