# Flavor swap ECO stage for the last slew misses
#
# Runs after the timing ECO stage on its routed database and extraction.
# The long crossings' slews move by tens of ps with each new route, and the
# timing ECO judges changed nets on their global routes, so a pin or two can
# end a few ps over its limit after the detailed route (T32: wire5375/A at
# 322.5 ps against 320, behind a 186 um crossing of the re-rank). A driver
# swapped to a faster threshold flavor keeps its layout, so the routed wires
# stay as they are. The swaps are written as commands for the finishing
# stage: a database written after an extraction loses the router's patch
# shapes (flow/common/eco_timing.tcl).

set input [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "5_3_timing.odb"}]
set stem [expr {[info exists ::env(SWAP_STEM)] ? $::env(SWAP_STEM) : "5_4_swaps"}]
set ::clock_tree_built 1
source flow/common/open.tcl
set block [ord::get_db_block]

# Read the timing ECO's extraction
set spef $results/[file rootname $input].spef
if {![file exists $spef]} {
    error "eco_swap: no extraction $spef of $input"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Report slack, hold and slew as the timing ECO does
proc swap_figures {when} {
    set lines {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        lappend lines [format "%s, %s: setup %s ps, hold %s ps" $when $corner \
            [sta::format_time [sta::worst_slack_scene $scene max] 1] \
            [sta::format_time [sta::worst_slack_scene $scene min] 1]]
    }
    lappend lines [format "%s: %d setup and %d hold endpoints failing, %d slew violations" \
        $when [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count]]
    foreach line $lines {
        puts "eco_swap: $line"
    }
    return $lines
}

# List the pins over their slew limit
proc slew_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            error "eco_swap: slew report line not read: $line"
        }
    }
    return $pins
}

proc worst_hold {} {
    set worst 1e9
    foreach corner $::env(CORNERS) {
        set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
    }
    return $worst
}
set figures_before [swap_figures before]
set hold_before [worst_hold]

# Swap each miss's driver to the super-low flavor
#
# A swap stays only if it brings the pin's slew down.
set swaps {}
foreach pin_name [slew_misses] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        error "eco_swap: pin $pin_name not found by the timer"
    }
    set before [get_property $pin slew_max]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
            puts "eco_swap: $pin_name at $before ps, driver [$inst getName] ($master) has no faster flavor"
            continue
        }
        set faster ${base}SL
        replace_cell [get_cells [get_full_name [$driver instance]]] $faster
        set after [get_property $pin slew_max]
        if {$after < $before} {
            lappend swaps [list [$inst getName] $faster]
            puts [format "eco_swap: %s from %.1f to %.1f ps, driver %s from %s to %s" \
                $pin_name $before $after [$inst getName] $master $faster]
        } else {
            replace_cell [get_cells [get_full_name [$driver instance]]] $master
            puts [format "eco_swap: %s at %.1f ps, swap of %s gave %.1f ps, not kept" \
                $pin_name $before [$inst getName] $after]
        }
    }
}

# Swap the named cells on port paths over their partition budgets
#
# ECO_SWAP_CELLS gives cells and their new flavors in pairs. The names
# belong to one route, so they are given with it (flow/top/t19_eco.mk), and
# a name that is not found, or a master that is not a flavor of the cell's
# own, stops the stage.
foreach {name master} [expr {[info exists ::env(ECO_SWAP_CELLS)] ? $::env(ECO_SWAP_CELLS) : {}}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
        error "eco_swap: cell $name or master $master not found"
    }
    set before [[$inst getMaster] getName]
    if {[regsub {_(R|L|SL)$} $before {}] ne [regsub {_(R|L|SL)$} $master {}]} {
        error "eco_swap: $master is not a flavor of $name ($before)"
    }
    replace_cell [get_cells $name] $master
    lappend swaps [list $name $master]
    puts "eco_swap: $name from $before to $master (ECO_SWAP_CELLS)"
}

# Keep hold as it was
#
# A faster driver advances every path through it, so the swaps must not
# take hold below the timing ECO's result.
set figures_after [swap_figures after]
set hold_after [worst_hold]
if {$hold_after < 0 && $hold_after < $hold_before} {
    error "eco_swap: the swaps take hold from [sta::format_time $hold_before 1] to [sta::format_time $hold_after 1] ps"
}

# Write the swaps for finishing
set channel [open $results/$stem.tcl w]
puts $channel "# Flavor swaps written by flow/common/eco_swap.tcl from $input"
foreach swap $swaps {
    puts $channel [list eco_swap {*}$swap]
}
close $channel
set report [open $reports/$stem.rpt w]
puts $report [join $figures_before \n]
puts $report "swaps: [llength $swaps]"
puts $report [join $figures_after \n]
close $report
report_check_types -max_slew -violators >> $reports/$stem.rpt
puts "eco_swap: [llength $swaps] drivers swapped, written to $results/$stem.tcl"
