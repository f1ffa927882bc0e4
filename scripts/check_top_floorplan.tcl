# Top floorplan target check

set misses 0
proc miss {text} {
    global misses
    puts "check_top_floorplan: MISS $text"
    incr misses
}
proc fail {text} {
    puts "check_top_floorplan: FAIL $text"
    exit 1
}

# Targets of the specification
set target_utilization 54.0
set utilization_tolerance 3.0
set ring_um 8.0
set aspect_ratio 1.5
set channel_limit 12.0
set slice_orientations {u_slice0 R0 u_slice1 MX u_slice2 MY u_slice3 R180}
set macro_orientations {R0 MY}
set pin_layers {M5 M7}
set order_file flow/top/north_pins.txt
if {[info exists ::env(CHECK_PIN_ORDER)]} {
    set order_file $::env(CHECK_PIN_ORDER)
}

# Read the inputs
if {![info exists ::env(CHECK_DB)]} {
    fail "CHECK_DB is not set"
}
foreach path [list $::env(CHECK_DB) $order_file] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "flurries_top"} {
    fail "$::env(CHECK_DB) holds no flurries_top"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "check_top_floorplan: [$block getName] from $::env(CHECK_DB)"

proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc overlaps {first second} {
    lassign $first west south east north
    lassign $second other_west other_south other_east other_north
    return [expr {$west < $other_east && $east > $other_west && $south < $other_north && $north > $other_south}]
}
proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check the outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "check_top_floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect - $aspect_ratio) > 0.005 * $aspect_ratio} {
    miss [format "aspect %.3f, the die must be %.1f:1 with the long edge north" $aspect $aspect_ratio]
}

# Find the macros
set pll [$block findInst u_pll]
set rerank [$block findInst u_rerank]
if {$pll eq "NULL" || $rerank eq "NULL"} {
    fail "u_pll or u_rerank is missing"
}
set slices {}
set srams {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "flurries_slice"} {
        lappend slices $inst
    } elseif {[string match fake* $master_name]} {
        lappend srams $inst
    }
}
puts "check_top_floorplan: [llength $slices] slices, [llength $srams] SRAMs"
if {[llength $slices] != 4 || [llength $srams] != 6} {
    miss "expected 4 slices and 6 crossing SRAMs"
}

# Check orientations and corners
foreach inst [concat $slices $rerank $pll $srams] {
    if {![$inst isPlaced]} {
        miss "[$inst getName] is not placed"
    }
}
set rerank_box [$rerank getBBox]
foreach inst $slices {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![dict exists $slice_orientations $name]} {
        miss "unknown slice $name"
        continue
    }
    set wanted [dict get $slice_orientations $name]
    if {[$inst getOrient] ne $wanted} {
        miss "$name is [$inst getOrient], its corner needs $wanted"
    }
    set west_side [expr {$wanted in {R0 MX}}]
    set north_half [expr {$wanted in {R0 MY}}]
    set corner_x [expr {$west_side ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    set corner_y [expr {$north_half ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    set channel [um [expr {$west_side ? [$rerank_box xMin] - [$box xMax] : [$box xMin] - [$rerank_box xMax]}]]
    puts [format "check_top_floorplan: %s has a channel of %.3f um to the re-rank" $name $channel]
    if {!$corner_x || !$corner_y} {
        miss "$name is not in its die corner"
    }
    if {$channel < 0 || $channel > $channel_limit} {
        miss [format "%s leaves a channel of %.3f um to the re-rank, allowed 0 to %.1f" $name $channel $channel_limit]
    }
}
if {[$rerank getOrient] ne "R0"} {
    miss "u_rerank is [$rerank getOrient], its ports need R0"
}
foreach inst [concat $srams $pll] {
    if {[$inst getOrient] ni $macro_orientations} {
        miss "[$inst getName] is [$inst getOrient], allowed $macro_orientations"
    }
}

# Check the PLL place
set pll_box [$pll getBBox]
set ring [expr {round($ring_um * $dbu)}]
set keepout [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
    [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]
if {[$pll_box xMin] % round(0.048 * $dbu) || [$pll_box yMin] % round(0.064 * $dbu)} {
    miss "u_pll at [um [$pll_box xMin]] [um [$pll_box yMin]] is off the M5 and M6 pitches"
}
set column_middle [expr {([$rerank_box xMin] + [$rerank_box xMax]) / 2}]
set pll_middle [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
if {abs($pll_middle - $column_middle) > $dbu || [lindex $keepout 1] < [$die yMin] || [$pll_box yMax] > [$rerank_box yMin]} {
    miss "u_pll is not mid-south under the re-rank with its ring inside the die"
}
set clock_pin [$block findBTerm clk_ref]
if {$clock_pin eq "NULL"} {
    miss "no clk_ref port"
} else {
    set clock_box [box_list [[lindex [$clock_pin getBPins] 0] getBBox]]
    set near [list [expr {[lindex $keepout 0] - 10 * $dbu}] [$die yMin] [expr {[lindex $keepout 2] + 10 * $dbu}] [expr {[$die yMin] + $dbu}]]
    if {![overlaps $clock_box $near]} {
        miss "clk_ref is not on the south edge beside the PLL ring"
    }
}
puts [format "check_top_floorplan: keep-out %.3f %.3f %.3f %.3f" \
    [um [lindex $keepout 0]] [um [lindex $keepout 1]] [um [lindex $keepout 2]] [um [lindex $keepout 3]]]

# Check the ring for cells
set intruders 0
foreach inst [$block getInsts] {
    if {$inst eq $pll} continue
    if {[overlaps [box_list [$inst getBBox]] $keepout]} {
        incr intruders
        if {$intruders <= 5} {
            miss "[$inst getName] lies in the PLL keep-out"
        }
    }
}
if {$intruders > 5} {
    miss "[expr {$intruders - 5}] more instances lie in the PLL keep-out"
}

# Check the ring for signal wires
#
# Only nets of the PLL may enter, on M5 and through the vias to its pins.
set pll_nets {}
foreach iterm [$pll getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend pll_nets [$iterm getNet]
    }
}
set wired 0
set wire_misses 0
proc wire_in_keepout {net keepout pll_net} {
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} continue
            if {$pll_net && ([$shape isVia] || [[$shape getTechLayer] getName] eq "M5")} continue
            return 1
        }
    }
    return 0
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr wired
    if {[wire_in_keepout $net $keepout [expr {$net in $pll_nets}]]} {
        incr wire_misses
        if {$wire_misses <= 5} {
            miss "signal net [$net getName] has a wire in the PLL keep-out"
        }
    }
}
if {$wired == 0} {
    puts "check_top_floorplan: no signal wires yet, ring blockages checked instead"
} else {
    puts "check_top_floorplan: $wire_misses of $wired routed signal nets have a wire in the PLL keep-out"
}

# Check the ring blockages
#
# M1 to M7 must be blocked over the ring, and M7 over the PLL as well.
set blocked [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer_name [[$box getTechLayer] getName]
    if {[overlaps [box_list $box] $keepout]} {
        dict lappend blocked $layer_name [box_list $box]
    }
}
proc covered_area {boxes region} {
    lassign $region west south east north
    set total 0.0
    foreach box $boxes {
        lassign $box box_west box_south box_east box_north
        set width [expr {min($east, $box_east) - max($west, $box_west)}]
        set height [expr {min($north, $box_north) - max($south, $box_south)}]
        if {$width > 0 && $height > 0} {
            set total [expr {$total + double($width) * $height}]
        }
    }
    return $total
}
set ring_area [expr {double([lindex $keepout 2] - [lindex $keepout 0]) * ([lindex $keepout 3] - [lindex $keepout 1]) \
    - double([$pll_box xMax] - [$pll_box xMin]) * ([$pll_box yMax] - [$pll_box yMin])}]
set pll_area [expr {double([$pll_box xMax] - [$pll_box xMin]) * ([$pll_box yMax] - [$pll_box yMin])}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set boxes [expr {[dict exists $blocked $layer_name] ? [dict get $blocked $layer_name] : {}}]
    set over_ring [expr {[covered_area $boxes $keepout] - [covered_area $boxes [box_list $pll_box]]}]
    set minimum [expr {$layer_name eq "M5" ? 0.85 : 0.99}]
    if {$over_ring < $minimum * $ring_area} {
        miss [format "%s blocks %.0f%% of the PLL ring" $layer_name [expr {100.0 * $over_ring / $ring_area}]]
    }
}
set m7_boxes [expr {[dict exists $blocked M7] ? [dict get $blocked M7] : {}}]
set over_pll [covered_area $m7_boxes [box_list $pll_box]]
if {$over_pll < 0.5 * $pll_area} {
    miss [format "M7 blocks %.0f%% of the PLL" [expr {100.0 * $over_pll / $pll_area}]]
}

# Check the supplies around the PLL
#
# VDD and VSS stay out of the keep-out, VDDA and VSSA stay inside it, reach
# only the PLL and their own pins, and touch no other net's shape.
proc net_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lappend shapes [list [[$via getBottomLayer] getName] [box_list $sbox]]
                lappend shapes [list [[$via getTopLayer] getName] [box_list $sbox]]
            } else {
                lappend shapes [list [[$sbox getTechLayer] getName] [box_list $sbox]]
            }
        }
    }
    return $shapes
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        miss "no $net_name net"
        continue
    }
    set inside 0
    foreach shape [net_shapes $net] {
        if {[overlaps [lindex $shape 1] $keepout]} {
            incr inside
        }
    }
    if {$inside} {
        miss "$net_name has $inside shapes in the PLL keep-out"
    }
}
set analog_shapes {}
foreach net_name {VDDA VSSA} type {POWER GROUND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        miss "no $net_name net"
        continue
    }
    if {[$net getSigType] ne $type} {
        miss "$net_name is [$net getSigType], not $type"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $pll || [[$iterm getMTerm] getName] ne $net_name} {
            miss "$net_name reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set pll_pin [$pll findITerm $net_name]
    if {$pll_pin eq "NULL" || [$pll_pin getNet] ne $net} {
        miss "u_pll/$net_name is not on $net_name"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} {
        miss "$net_name has no pin for its feed"
    }
    foreach bterm $bterms {
        if {[$bterm getName] ne $net_name} {
            miss "$net_name is joined to port [$bterm getName]"
        }
    }
    set shapes [net_shapes $net]
    if {[llength $shapes] == 0} {
        miss "$net_name has no straps"
    }
    foreach shape $shapes {
        if {![overlaps [lindex $shape 1] $keepout]} {
            miss "$net_name has a shape outside the PLL and its ring"
            break
        }
        lappend analog_shapes [list $net_name {*}$shape]
    }
}
set foreign {}
foreach net [$block getNets] {
    if {[$net getName] in {VDDA VSSA}} continue
    foreach shape [net_shapes $net] {
        if {[overlaps [lindex $shape 1] $keepout]} {
            lappend foreign [list [$net getName] {*}$shape]
        }
    }
}
for {set i 0} {$i < [llength $analog_shapes]} {incr i} {
    lassign [lindex $analog_shapes $i] net_name layer_name box
    foreach other [concat [lrange $analog_shapes [expr {$i + 1}] end] $foreign] {
        lassign $other other_net other_layer other_box
        if {$other_net ne $net_name && $other_layer eq $layer_name && [overlaps $box $other_box]} {
            miss "$net_name touches $other_net on $layer_name"
        }
    }
}
puts "check_top_floorplan: [llength $analog_shapes] VDDA and VSSA shapes checked"

# Check the north-edge order
set expected {}
set channel [open $order_file]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend expected "$bus\[$bit\]"
        }
    } elseif {[regexp {^\w+$} $line]} {
        lappend expected $line
    } else {
        fail "cannot read '$line' in $order_file"
    }
}
close $channel
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} {
                lappend north [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] [[$box getTechLayer] getName]]
            }
        }
    }
}
set north [lsort -integer -index 0 $north]
set found {}
foreach pin $north {
    lappend found [lindex $pin 1]
}
puts "check_top_floorplan: [llength $found] north pins, [llength $expected] in $order_file"
if {$found ne $expected} {
    for {set i 0} {$i < max([llength $found], [llength $expected])} {incr i} {
        if {[lindex $found $i] ne [lindex $expected $i]} {
            miss "north pin $i is '[lindex $found $i]', $order_file gives '[lindex $expected $i]'"
            break
        }
    }
}

# Check the north pins' layers, span and tracks
#
# The top block's north edge runs between the north slices.
set column_west [[[$block findInst u_slice0] getBBox] xMax]
set column_east [[[$block findInst u_slice2] getBBox] xMin]
set last_x [dict create]
foreach pin $north {
    lassign $pin x name layer_name
    if {$layer_name ni $pin_layers} {
        miss "north pin $name is on $layer_name"
        continue
    }
    if {$x < $column_west || $x > $column_east} {
        miss "north pin $name lies outside the top block's edge"
    }
    set layer [$tech findLayer $layer_name]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    if {($x - $origin) % $step} {
        miss "north pin $name is off the $layer_name tracks"
    }
    if {[dict exists $last_x $layer_name] && $x - [dict get $last_x $layer_name] < $step} {
        miss "north pin $name is closer than one $layer_name pitch to its neighbour"
    }
    dict set last_x $layer_name $x
}

# Check utilization
#
# The top's cells, taps, SRAMs and PLL over the die less the partition
# footprints, the PLL's ring and the gaps between the slices.
proc area_um2 {box} {
    return [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]) / $::dbu / $::dbu}]
}
set used 0.0
set partitions 0.0
foreach inst [$block getInsts] {
    set area [area_um2 [box_list [$inst getBBox]]]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] in {flurries_slice flurries_rerank}} {
        set partitions [expr {$partitions + $area}]
    } else {
        set used [expr {$used + $area}]
    }
}

# Take out the gaps between north and south slices
#
# A 1.5:1 die taller than two slices leaves a strip between the slices of
# each side with no rows, which is not the top's placeable area.
set gaps 0.0
foreach {north south} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set north_box [[$block findInst $north] getBBox]
    set south_box [[$block findInst $south] getBBox]
    set gap [list [$south_box xMin] [$south_box yMax] [$south_box xMax] [$north_box yMin]]
    if {[lindex $gap 3] > [lindex $gap 1]} {
        set gaps [expr {$gaps + [area_um2 $gap]}]
    }
}
set top_area [expr {[area_um2 [box_list $die]] - $partitions - $ring_area / $dbu / $dbu - $gaps}]
set utilization [expr {100.0 * $used / $top_area}]
puts [format "check_top_floorplan: utilization %.1f%% of %.0f um2 (slice gaps of %.0f um2 aside)" $utilization $top_area $gaps]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    miss [format "utilization %.1f%%, target %.0f%% within %.0f" $utilization $target_utilization $utilization_tolerance]
}

# Verdict
if {$misses} {
    puts "check_top_floorplan: FAIL, $misses misses"
    exit 1
}
puts "check_top_floorplan: PASS"
