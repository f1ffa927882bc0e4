# Partition timing view at an input slew budget
#
# write_timing_model gives each data input a scalar setup and hold value,
# worked out at the input slew of the session, which is ideal once the
# driving cells are left out. At the top the partitions' data inputs saw a
# median of about 190 ps on T21b, and the slice's first buffer behind a
# 405 ps input took 82 ps where the view had allowed for a sharp edge.
# The view also had no slew limit on its pins, so neither the top's repair
# nor sign-off saw those slews.
#
# write_budgeted_model writes the model twice in one session: once with the
# data inputs at the budget slew, for the setup values, and once at an ideal
# slew, for the hold values, since a sharper edge gives the earlier arrival
# inside. The two are merged group by group, and every data input pin gets
# max_transition equal to the budget, which the top then has to meet.

# Timing groups of a Liberty text as {start end type related_pin} lists
proc view_timing_groups {text} {
    set groups {}
    set start 0
    while {[set start [string first "timing() \{" $text $start]] >= 0} {
        set depth 0
        set end -1
        for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
            set char [string index $text $index]
            if {$char eq "\{"} {
                incr depth
            } elseif {$char eq "\}"} {
                incr depth -1
                if {$depth == 0} {
                    set end $index
                    break
                }
            }
        }
        if {$end < 0} {
            error "view_budget: unbalanced timing group at character $start"
        }
        set group [string range $text $start $end]
        if {![regexp {timing_type : ([a-z_]+);} $group -> type]} {
            error "view_budget: timing group without timing_type at character $start"
        }
        set related {}
        regexp {related_pin : "([^"]+)";} $group -> related
        lappend groups [list $start $end $type $related]
        set start [expr {$end + 1}]
    }
    return $groups
}

proc write_budgeted_model {library cell path budget} {
    set data_inputs [all_inputs -no_clocks]
    set data_names {}
    foreach port $data_inputs {
        lappend data_names [get_full_name $port]
    }

    set_input_transition 0 $data_inputs
    write_timing_model -library_name $library -cell_name $cell $path.ideal
    set_input_transition $budget $data_inputs
    write_timing_model -library_name $library -cell_name $cell $path.budget

    set channel [open $path.ideal]
    set ideal [read $channel]
    close $channel
    set channel [open $path.budget]
    set budgeted [read $channel]
    close $channel
    set ideal_groups [view_timing_groups $ideal]
    set budget_groups [view_timing_groups $budgeted]
    if {[llength $ideal_groups] != [llength $budget_groups] || [llength $budget_groups] == 0} {
        error "view_budget: [llength $ideal_groups] and [llength $budget_groups] timing groups in the two models"
    }

    # Hold groups from the ideal model, the rest from the budgeted one,
    # replaced from the end so that the earlier offsets stay valid
    set merged $budgeted
    set holds 0
    for {set index [expr {[llength $budget_groups] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $budget_groups $index] start end type related
        lassign [lindex $ideal_groups $index] ideal_start ideal_end ideal_type ideal_related
        if {$type ne $ideal_type || $related ne $ideal_related} {
            error "view_budget: timing group $index is $type from $related in one model and\
                $ideal_type from $ideal_related in the other"
        }
        if {[string match hold_* $type]} {
            set merged [string replace $merged $start $end [string range $ideal $ideal_start $ideal_end]]
            incr holds
        }
    }

    # A slew limit on every data input pin
    set lines {}
    set limited 0
    set pin {}
    foreach line [split $merged \n] {
        lappend lines $line
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin {}
        } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $data_names} {
            lappend lines "${indent}max_transition : $budget;"
            incr limited
        }
    }
    if {$limited != [llength $data_names]} {
        error "view_budget: $limited of [llength $data_names] data input pins given a slew limit"
    }
    set channel [open $path w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file delete $path.ideal $path.budget
    puts "view_budget: $path, setup values at $budget ps input slew, $holds hold groups at an ideal slew,\
        $limited data inputs limited to $budget ps"
}
