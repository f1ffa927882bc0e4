# Flat timing of one mode and corner

set check_script flat_timing
source [file dirname [info script]]/read_levels.tcl

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {$mode ni {func capture shift}} {
    fail $check_script "CHECK_MODE must be func, capture or shift, not '$mode'"
}

# Constrain the mode with a built tree
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $check_corner
set ::clock_tree_built 1
set constraints $repository/constraints/flurries_$check_level.sdc
puts "$check_script: reading $constraints in mode $mode"
source $constraints
set_propagated_clock [all_clocks]

# Summarize setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail $check_script "no constrained path in mode $mode"
    }
}

# Report the worst paths
puts "$check_script: worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
puts "$check_script: worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Compare the partitions' port budgets with the flat arrivals
#
# A partition's constraints put every input at most its budget after the
# mean clock arrival of its own registers, and leave every output its
# budget plus the setup uncertainty before the next edge. An input's use is
# its late arrival less that mean, and an output's use is the next edge and
# the mean less the uncertainty and the required time at the port. The
# required time is the port's late arrival plus its worst slack.
set budget_misses 0
if {$check_level eq "top" && $mode eq "func"} {
    set period [get_property [get_clocks clk_core] period]
    set uncertainty 30.0
    foreach instance [get_cells {u_slice0 u_slice1 u_slice2 u_slice3 u_rerank}] {
        set name [get_full_name $instance]
        set budget [expr {[string match u_slice* $name] ? 500.0 : 400.0}]

        # Take the mean of the early and late arrival at each register
        set latencies {}
        foreach pin [all_registers -clock clk_core -clock_pins] {
            if {[string match $name/* [get_full_name $pin]] || [string match $name.* [get_full_name $pin]]} {
                set late [get_property $pin arrival_max_rise]
                set early [get_property $pin arrival_min_rise]
                lappend latencies [expr {($late + $early) / 2.0}]
            }
        }
        if {[llength $latencies] == 0} {
            fail $check_script "no clk_core register in $name"
        }
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

        set worst_input {-1e9 none}
        set worst_output {-1e9 none}
        foreach pin [get_pins -of_objects $instance] {
            set port [get_property $pin lib_pin_name]
            if {$port eq "clk_core"} {
                continue
            }
            set late [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            if {![string is double -strict $late] || abs($late) > 1e6} {
                continue
            }
            if {[string is double -strict $fall] && abs($fall) < 1e6 && $fall > $late} {
                set late $fall
            }
            if {[get_property $pin direction] eq "input"} {
                set used [expr {$late - $mean}]
                if {$used > [lindex $worst_input 0]} {
                    set worst_input [list $used $port]
                }
            } else {
                set slack [get_property $pin slack_max]
                if {![string is double -strict $slack] || abs($slack) > 1e6} {
                    continue
                }
                set used [expr {$period + $mean - $uncertainty - ($late + $slack)}]
                if {$used > [lindex $worst_output 0]} {
                    set worst_output [list $used $port]
                }
            }
        }
        foreach direction {input output} worst [list $worst_input $worst_output] {
            set verdict ok
            if {[lindex $worst 1] eq "none"} {
                # No port of the partition had a timed arrival, so nothing was compared
                set verdict "MISS, no timed port"
                incr budget_misses
            } elseif {[lindex $worst 0] > $budget} {
                set verdict MISS
                incr budget_misses
            }
            puts [format "%s: budget %-8s %-6s %6.1f ps of %5.1f at %s (mean clock %.1f ps) %s" \
                $check_script $name $direction [lindex $worst 0] $budget [lindex $worst 1] $mean $verdict]
        }
    }
}

# Verdict
puts [format "%s: RESULT %s %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f budget_misses %d" \
    $check_script $check_level $mode $check_corner $setup_wns $setup_tns $hold_wns $hold_tns $budget_misses]
if {$setup_wns < 0 || $hold_wns < 0 || $budget_misses > 0} {
    puts "$check_script: FAIL, $check_level $mode $check_corner"
    exit 1
}
puts "$check_script: PASS, $check_level $mode $check_corner"
exit 0
