# Clock tree stage

set input 3_place.odb
source flow/common/open.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5
#
# The platform's clock estimate (51 ohm/um) is well above M5's 19 ohm/um,
# where the trunks are routed, and would make the tree overbuild.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
#
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. They are hung on register leaf nets after
# the tree is built.
set clock_net [[$block findBTerm clk_core] getNet]
set macro_pins {}
foreach pin [$clock_net getITerms] {
    if {[[$pin getInst] isBlock]} {
        lappend macro_pins $pin
    }
}
foreach pin $macro_pins {
    $pin disconnect
}
puts "cts: [llength $macro_pins] SRAM clock pins held off the tree"

# Build the tree
#
# The tree is sized at the slow corner only, so the slow corner is held to
# the typical corner's limit of 60 ps on clock nets. The value is in the
# SDC's ps. Written as 0.060, the cap did nothing, and one slice leaf with
# a sink 34 um from its buffer reached 64.7 ps at the typical corner.
set_max_transition -clock_path 60 [all_clocks]
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
    # Place the level's own trunk and build the tree below its taps
    source $::env(CLOCK_TRUNK_TCL)
} else {
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}

# Hang each SRAM on the register tree
#
# Each SRAM gets a leaf buffer of its own, driven by the net that drives
# the leaf buffer of its nearest register. Its clock then arrives with the
# registers' and its 25 fF pin does not slow a register leaf.
set sinks {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend sinks [$inst findITerm CLK]
}
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Keep the database's order of the SRAMs
#
# A sort of the instance handles orders them by memory address, which
# changed from run to run, so the leaf buffers were made in another order
# and the stage did not repeat.
set macro_insts {}
foreach pin $macro_pins {
    if {[$pin getInst] ni $macro_insts} {
        lappend macro_insts [$pin getInst]
    }
}
foreach macro $macro_insts {
    set pins {}
    foreach pin $macro_pins {
        if {[$pin getInst] eq $macro} {
            lappend pins $pin
        }
    }
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]

    # Find the nearest register
    set best_distance -1
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best_sink $sink
        }
    }
    set leaf_buffer NULL
    foreach pin [[$best_sink getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set leaf_buffer [$pin getInst]
        }
    }
    set parent_net [[$leaf_buffer findITerm A] getNet]

    # Add the SRAM leaf buffer beside the clock pins
    set name "clkbuf_macro_[$macro getId]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "${name}_clk"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $leaf_net
    foreach pin $pins {
        $pin connect $leaf_net
    }
    puts "cts: [$macro getName] on $name from [$parent_net getName]"
}

# Legalize the tree buffers
detailed_placement
global_connect
estimate_parasitics -placement

# Report the tree
report_clock_latency -include_internal_latency > $reports/4_1_cts_latency.rpt
report_clock_skew >> $reports/4_1_cts_latency.rpt

write_db $results/4_1_cts.odb
