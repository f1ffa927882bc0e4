# Top clock tree stage

set input 3_place.odb
source flow/common/open.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# Buffer the reference clock at its pin
#
# buffer_ports leaves clock inputs alone, so clk_ref reached the PLL and the
# test clock mux straight from the pin. It gets a buffer one row above the
# pin, which the legalization at the end of this stage moves into a row.
set ref_bterm [$block findBTerm clk_ref]
set ref_box [[lindex [$ref_bterm getBPins] 0] getBBox]
set ref_dbu [$block getDbUnitsPerMicron]
set ref_x [expr {([$ref_box xMin] + [$ref_box xMax]) / 2.0 / $ref_dbu}]
set ref_y [expr {[$ref_box yMax] / double($ref_dbu) + 0.27}]
insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [[$ref_bterm getNet] getName]] \
    -location [list $ref_x $ref_y] -buffer_name clkref_port -net_name clk_ref_buffered
puts [format "cts: clk_ref buffered by clkref_port at %.3f %.3f" $ref_x $ref_y]

# Record each register's clock domain
#
# Before the tree every register hangs on its domain's root net: the start
# gate's output for the core, the clk_fabric port for the fabric side.
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set domain_of [$inst getName] [[[$inst findITerm CLK] getNet] getName]
    }
}

# Take the crossing SRAMs' clock pins off the tree
#
# The tree builder would put them on the partitions' macro tree, clocked
# well ahead of the registers. Each is hung on a register leaf of its own
# domain once the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
        if {[regexp {clk$} [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
            lappend sram_pins [list $pin [[$pin getNet] getName]]
        }
    }
}
foreach entry $sram_pins {
    [lindex $entry 0] disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# Split the core clock at the root
#
# The start gate beside the PLL drives two buffers. One feeds the south tap,
# which holds the re-rank's pin, the pins of slices 1 and 3 and the south
# hubs. The other drives the trunk across the re-rank on M7 to a buffer at
# the south edge of the top block, which feeds the north tap. Left to
# itself, the tree builder clones the start gate across the re-rank and
# stops in that step with a segmentation fault.
set gate [$block findInst u_clocking.u_start_gate.u_icg]
set core_net [[$gate findITerm GCLK] getNet]
set rerank_box [[$block findInst u_rerank] getBBox]
set dbu [$block getDbUnitsPerMicron]
lassign [$gate getLocation] gate_x gate_y
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

proc clock_buffer {name master x y input_net} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    return $net
}

# Strengthen the root
#
# The test mux drove the start gate and seven registers of the free-running
# core clock, and the start gate was the weakest one in the kit, so 178 ps
# of latency came before the taps. The gate is taken four times as strong,
# and the free-running registers get a buffer of their own.
$gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set mux [$block findInst u_clocking.u_clock_mux.u_mux]
set free_net [[$mux findITerm Y] getNet]
set free_loads [lmap pin [$free_net getITerms] \
    {expr {[$pin isInputSignal] && [$pin getInst] ne $gate ? $pin : [continue]}}]
lassign [$mux getLocation] mux_x mux_y
set free_root [clock_buffer clkroot_free [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $mux_x $mux_y $free_net]
foreach pin $free_loads {
    $pin disconnect
    $pin connect $free_root
}
puts "cts: [llength $free_loads] free-running core clock sinks on [$free_root getName]"

set sinks [lmap pin [$core_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
set south_net [clock_buffer clkroot_south $root_master [expr {$gate_x + round(2.0 * $dbu)}] $gate_y $core_net]
set trunk_net [clock_buffer clkroot_trunk $root_master [expr {$gate_x + round(4.0 * $dbu)}] $gate_y $core_net]
set trunk_x [expr {([$rerank_box xMin] + [$rerank_box xMax]) / 2}]
set north_net [clock_buffer clktrunk_north $root_master $trunk_x [expr {[$rerank_box yMax] + round(0.27 * $dbu)}] $trunk_net]
set north_count 0
foreach pin $sinks {
    set pin_box [$pin getBBox]
    $pin disconnect
    if {[$pin_box yMin] >= [$rerank_box yMax]} {
        $pin connect $north_net
        incr north_count
    } else {
        $pin connect $south_net
    }
}
puts "cts: [expr {[llength $sinks] - $north_count}] core clock sinks on the south tap, $north_count on the north tap"

# Take the partitions' clock pins off the taps
#
# Each partition's own tree takes about 250 ps. Its pin is joined straight
# to its tap once the trees below the taps are built, so that its registers
# are clocked close to the top's registers and not a whole partition tree
# later.
set partition_pins {}
foreach net [list $south_net $north_net] {
    foreach pin [$net getITerms] {
        if {[string match flurries_* [[[$pin getInst] getMaster] getName]]} {
            lappend partition_pins [list $pin $net]
        }
    }
}
foreach entry $partition_pins {
    [lindex $entry 0] disconnect
}

# Route the trunk wide
#
# The trunk runs 171 um over the re-rank without a repeater, so it gets
# twice the width on M7 and twice the spacing. Twice the width on M4 to M6
# as well left non-rectangular shapes at the trunk's vias (RectOnly, T13).
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M7 *2}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# Build the trees below the taps and on the fabric clock
#
# The tree nets get no non-default rule. In the congested top block the
# global router dropped their rules one net a round, ten passes each, and
# had not finished after 45 minutes.
set fabric_net [[$block findBTerm clk_fabric] getNet]
set_max_transition -clock_path 60 [all_clocks]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -clk_nets [list [$south_net getName] [$north_net getName] [$free_root getName] [$fabric_net getName]] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Join the partitions' clock pins to their taps
#
# Each pin gets a buffer of its own beside it. Hung straight on the tap,
# with the tree's first buffers on the same net, the slices' pins saw 200
# to 210 ps of slew, and their own trees ran slower than their views said.
set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach entry $partition_pins {
    lassign $entry pin net
    set pin_box [$pin getBBox]
    set inst_box [[$pin getInst] getBBox]
    set x [expr {[$pin_box xMin] <= [$inst_box xMin] ? [$pin_box xMin] - round(2.0 * $dbu) : [$pin_box xMax] + round(1.0 * $dbu)}]
    set y [expr {[$pin_box yMin] <= [$inst_box yMin] ? [$pin_box yMin] - round(1.0 * $dbu) : [$pin_box yMin]}]
    set name "clkpin_[[$pin getInst] getName]"
    set pin_net [clock_buffer $name $pin_master $x $y $net]
    $pin connect $pin_net
    puts "cts: [[$pin getInst] getName] clock on $name from [$net getName]"
}

# Hang each SRAM pin on the leaf of its nearest register
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach entry $sram_pins {
    lassign $entry pin domain
    set pin_box [$pin getBBox]
    set best_distance -1
    dict for {name flop_domain} $domain_of {
        if {$flop_domain ne $domain} continue
        set flop [$block findInst $name]
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best_flop $flop
        }
    }
    if {$best_distance < 0} {
        error "cts: no register on $domain for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    set leaf_net [[$best_flop findITerm CLK] getNet]
    set parent_net NULL
    foreach leaf_pin [$leaf_net getITerms] {
        if {[$leaf_pin isOutputSignal]} {
            set parent_net [[[$leaf_pin getInst] findITerm A] getNet]
        }
    }
    if {$parent_net eq "NULL"} {
        error "cts: leaf of [$best_flop getName] has no buffer"
    }

    # add a leaf buffer beside the pin
    set name "clkbuf_sram_[[$pin getInst] getId]_[[$pin getMTerm] getName]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] on $name from [$parent_net getName]"
}

# Legalize the tree buffers
#
# Buffers that the builder put over a partition or the PLL are moved to the
# nearest free rows of the column.
detailed_placement -max_displacement {1000 400}
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the trees
report_clock_latency -include_internal_latency > $reports/4_1_cts_latency.rpt
report_clock_skew >> $reports/4_1_cts_latency.rpt
report_clock_min_period >> $reports/4_1_cts_latency.rpt

write_db $results/4_1_cts.odb
