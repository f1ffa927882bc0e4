# Clock slew ECO stage

set ::clock_tree_built 1
set input 5_2_route_edit.odb
source flow/common/open.tcl
set block [ord::get_db_block]
set limit $::env(ECO_CLOCK_SLEW)

# Time the routed wires at the typical corner
#
# The stage runs with CORNERS = typical, the corner at which the clock
# slew limit is judged.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef
set_propagated_clock [all_clocks]

# Find the clock nets with a slow sink
set slow_drivers [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set driver_inst [get_full_name [get_cells -of_objects $driver]]
    puts [format "eco: %s at %.1f ps, driven by %s" [get_full_name $pin] $slew $driver_inst]
    dict set slow_drivers $driver_inst 1
}
if {[dict size $slow_drivers] == 0} {
    puts "eco: every clock pin within $limit ps"
}

# Swap each driver to the super-low threshold flavor
#
# The flavors share one layout, so the routed wires stay as they are. A
# stronger size would need the nets routed again, and the detailed router
# crashed on the routed slice when it was asked to (segmentation fault
# after a connectivity break on an untouched net). The swaps are written as
# commands for the finishing stage, because a database written after the
# extraction lost wires in its GDS (sign-off LVS and routing failed).
set swaps [open $results/5_3_eco.tcl w]
puts $swaps "# Clock slew swaps written by flow/common/eco.tcl"
dict for {name unused} $slow_drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
        error "eco: no faster flavor of $master for $name"
    }
    set faster [[ord::get_db] findMaster ${base}SL]
    $inst swapMaster $faster
    puts $swaps [list eco_swap $name [$faster getName]]
    puts "eco: $name from $master to [$faster getName]"
}
close $swaps

# Check the slews again on the same wires
set worst 0.0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts [format "eco: worst clock pin slew %.1f ps against %.1f ps" $worst $limit]
if {$worst > $limit} {
    puts "eco: clock slew still over the limit, left to sign-off"
}
