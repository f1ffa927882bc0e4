# Top power grid
#
# Sourced by the grid stage (flow/top/pdn.tcl) and by the ECO stage's grid
# rebuild (flow/top/regrid.tcl), so that both draw the same grid. Expects
# block, tech and dbu to be set.

# Supply nets
#
# VDDA and VSSA reach only the PLL. They are secondary nets of the core
# domain, so every core strap names VDD and VSS explicitly.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_pll$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# Core mesh
#
# Rails and M5/M6 straps follow the partition grid in the top's own area.
# M7 straps run over the whole die and land on the partitions' M6 pins. They
# take about 12% of the M7 tracks over the re-rank, where the nets of slices 1
# and 3 cross. M8 and M9 carry the mesh from the bumps and hold no signal.
# M7 and M9 repeat every 10.8 um, M8 every 5.4 um. At 43.2 um on M8 and M9
# the rows above the last M8 strap (y 264 to 305) hung on M7 alone, and
# static IR read 28.1% on VDD (T16). With M7 every 21.6 um, the current of
# the SRAM rows ran up to 10 um along M6 to reach M7, and IR read 5.2% on VDD
# and 6.1% on VSS (T18). M8 went from 10.8 to 5.4 um after T27 (see the SRAM
# grid below); it costs no signal track. The VDD-VSS gap of 1.1 um keeps
# the deck's 1 um spacing for wide M8 (M8.S.8).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
#
# The core straps stop a micron short of each partition's sides. Ending
# 0.1 um from a slice, a VSS strap on M6 lay beside the slice's M6 pins, and
# the router reached them through the slice's own metal (T18, 20 of 33
# violations at the pins of slices 2 and 3).
define_pdn_grid -name partitions -macro -cells {flurries_slice flurries_rerank} -grid_over_boundary \
    -halo {1.0 0 1.0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Crossing SRAM supply pins on M4
#
# Each SRAM gets M5 straps of its own every 1.08 um, joined to its M4 pins
# and to the M6 straps above. With the core's M5 straps alone, one or two
# crossed each SRAM, and static IR read 27% on VDD at a read-data SRAM
# (T13). The grid has no halo, so that the core's straps reach the rows
# beside the SRAMs, where the clock buffers of their pins stand.
#
# Each SRAM also gets M7 straps of its own every 2.7 um, joined to the M6
# straps below and the M8 straps above. On T27 the core's M7 straps (10.8 um)
# missed the inside of a read-data SRAM, its 10 mA ran along M6 to the
# nearest M7 strap, and sign-off read 2.78% on VDD and 4.05% on VSS at the
# SRAMs of the north band. Over the SRAMs M7 carried 1,222 um of T27's signal
# wire against 7,935 um on M6, so M7 is where the straps cost least. Static
# IR runs of OpenROAD's own analysis on T27's layout with this grid drawn
# again (an estimate: cell power spread by area, the partitions and SRAMs at
# their sign-off powers, the bump points of signoff/flurries_top.toml) read
# 1.15% on VDD and 1.18% on VSS, against 2.83% and 4.00% with T27's grid
# drawn the same way; SRAM straps every 4 um with M8 at 10.8 um read 1.85%
# and 2.19%. Sign-off on T30, routed with this grid, read 1.94% and 2.34%:
# its clock buffers at the ends of the rows beside the SRAMs draw more than
# the spread estimate gives them, 4 to 5 um along the rail from the nearest
# M5 strap's via (runs/top_routing.rst, T28 to T30).
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

# PLL supply
#
# The PLL's own straps cover only the PLL, and the core mesh keeps out of the
# PLL and its 8 um ring on every layer.
define_pdn_grid -name pll -macro -instances u_pll -grid_over_boundary -halo {8 8 8 8}
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 1.2 -pitch 6.0 -offset 1.0 -nets {VDDA VSSA}
add_pdn_stripe -grid pll -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDDA VSSA}
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 3.2 -pitch 12.0 -offset 3.0 -nets {VDDA VSSA}
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

# Draw the grid without the signal ports
#
# The ports stand where the pin step put them, and the global route stage
# steps them clear of the straps later (flow/common/global_route.tcl). Drawn
# around them, the grid left out every M2-M5 via stack on the VSS rail at
# y 305.1 um, beside the north ports on M5 (PDN-0195 at 19 stacks in T19's
# grid stage), and the top row of the column hung on its rail: sign-off read
# 26 mV on VSS at hold buffers there on T27. So the ports' shapes are taken
# off while the grid is drawn and put back as they were.
set port_shapes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend port_shapes [list $bterm [$bpin getPlacementStatus] $boxes]
        odb::dbBPin_destroy $bpin
    }
}
pdngen
foreach shape $port_shapes {
    lassign $shape bterm status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
}
puts "pdn: grid built with [llength $port_shapes] port shapes set aside"

# Strap the row ends beside the SRAMs
#
# Rows between the crossing SRAMs end 2 um short of each SRAM (the macro
# halo), and the core's M5 straps (5.4 um) leave those row ends up to 5 um
# along their 18 nm rails from a via. The clock buffers of the SRAMs' clock
# pins stand there, and sign-off read its worst static IR at them on T30
# (1.94% on VDD, 2.34% on VSS). So each row end beside an SRAM without a
# strap of its own within 1.2 um gets a VDD and a VSS strap on M5 just
# inside it, with the core straps' via stacks to every rail and to the M6
# straps it crosses. OpenROAD's static analysis with sign-off's instance
# powers on T30's layout read 1.26% and 1.19% with these straps, and
# sign-off read the same on T32, routed with them (runs/top_routing.rst,
# T31 and T32).
proc row_end_straps {block tech} {
    set dbu [$block getDbUnitsPerMicron]
    set m2 [$tech findLayer M2]
    set m5 [$tech findLayer M5]
    set m6 [$tech findLayer M6]
    set gap [expr {round(2.5 * $dbu)}]
    set half [expr {round(0.06 * $dbu)}]
    set step [expr {round(0.192 * $dbu)}]
    set inset [expr {round(0.36 * $dbu)}]
    set track [expr {round(0.048 * $dbu)}]
    set reach [expr {round(1.2 * $dbu)}]

    # Keep the straps off the north ports
    #
    # A strap end within PORT_STRAP_END_REACH of the die's edge blocks the
    # ports above it, and the read-data ports stand too close together to
    # step round a pair of straps (the global route stage stopped at
    # m_axi_rdata[168] on the first full run with these straps). So the
    # straps end that far and one row more below the north edge, and the rows
    # above reach their rails' other vias.
    set north_limit [expr {[[$block getDieArea] yMax] - round(($::env(PORT_STRAP_END_REACH) + 0.27) * $dbu)}]

    # Find the row ends beside SRAMs
    #
    # Each end is keyed by its x and the direction into the row. The rows
    # in the halo above and below an SRAM end where the rows beside it end,
    # so they count too. With only the rows beside the SRAM, the straps
    # stopped at its top and bottom edges, the rails of the halo rows hung
    # 5 um along from the nearest core strap's via, and sign-off read its
    # worst static IR on T37b there: 1.4001% on VSS at y 298.08 um, above a
    # read-data SRAM, and 1.3986% on VDD at y 263.25 um, below one.
    set ends [dict create]
    foreach inst [$block getInsts] {
        if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMax] <= [$box yMin] - $gap || [$row_box yMin] >= [$box yMax] + $gap} continue
            if {[$row_box xMax] <= [$box xMin] && [$row_box xMax] >= [$box xMin] - $gap} {
                set key [list [$row_box xMax] -1]
            } elseif {[$row_box xMin] >= [$box xMax] && [$row_box xMin] <= [$box xMax] + $gap} {
                set key [list [$row_box xMin] 1]
            } else {
                continue
            }
            set span [list [$row_box yMin] [$row_box yMax]]
            if {[dict exists $ends $key]} {
                lassign [dict get $ends $key] low high
                set span [list [expr {min($low, [$row_box yMin])}] [expr {max($high, [$row_box yMax])}]]
            }
            dict set ends $key $span
        }
    }
    if {[dict size $ends] == 0} {
        error "pdn: no row end beside an SRAM"
    }

    set added 0
    foreach net_name {VDD VSS} order {0 1} {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]

        # Collect rails, straps and vias
        set rails {}
        set strap_xs {}
        set m6_straps {}
        set vias_at [dict create]
        foreach wire [$net getSWires] {
            foreach sbox [$wire getWires] {
                if {[$sbox isVia]} {
                    if {[$sbox getBlockVia] ne "NULL"} {
                        set via [$sbox getBlockVia]
                        dict set vias_at [lindex [$sbox getViaXY] 0] [[$via getBottomLayer] getName] $via
                    }
                    continue
                }
                set layer [$sbox getTechLayer]
                if {$layer eq $m2 && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails [list [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
                } elseif {$layer eq $m5 && [$sbox getDY] > [$sbox getDX] && [$sbox getDX] == 2 * $half} {
                    lappend strap_xs [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                } elseif {$layer eq $m6} {
                    lappend m6_straps [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
                }
            }
        }

        # Take the vias of a core strap's stack
        set vias {}
        foreach x $strap_xs {
            if {![dict exists $vias_at $x]} continue
            set at [dict get $vias_at $x]
            set complete 1
            foreach bottom {M2 M3 M4 M5} {
                if {![dict exists $at $bottom]} {
                    set complete 0
                }
            }
            if {$complete} {
                set vias $at
                break
            }
        }
        if {$vias eq {}} {
            error "pdn: no core strap of $net_name with vias from M2 to M6"
        }

        # Draw the straps and their vias
        dict for {key span} $ends {
            lassign $key x direction
            lassign $span low high
            set high [expr {min($high, $north_limit)}]
            if {$high <= $low} continue
            set covered 0
            foreach strap_x $strap_xs {
                set inside [expr {$direction * ($strap_x - $x)}]
                if {$inside >= $half && $inside < $reach} {
                    set covered 1
                }
            }
            if {$covered} continue
            set center [expr {$x + $direction * ($inset + $order * $step)}]
            set center [expr {round(double($center) / $track) * $track}]
            odb::dbSBox_create $swire $m5 [expr {$center - $half}] $low [expr {$center + $half}] $high STRIPE
            incr added
            foreach rail $rails {
                lassign $rail west east y
                if {$y < $low || $y > $high || $center - $half < $west || $center + $half > $east} continue
                foreach bottom {M2 M3 M4} {
                    odb::dbSBox_create $swire [dict get $vias $bottom] $center $y STRIPE
                }
            }
            foreach strap $m6_straps {
                lassign $strap west east bottom_y top_y
                if {$center - $half < $west || $center + $half > $east || $bottom_y < $low || $top_y > $high} continue
                odb::dbSBox_create $swire [dict get $vias M5] $center [expr {($bottom_y + $top_y) / 2}] STRIPE
            }
        }
    }
    puts "pdn: [dict size $ends] row ends beside SRAMs, $added M5 straps added"
}
row_end_straps $block $tech

# Make the PLL supply pins
#
# Macro grids get no block pins from pdngen, so the M9 straps of VDDA and
# VSSA become pins here, the feed points of the dedicated bumps.
set m9 [$tech findLayer M9]
foreach net_name {VDDA VSSA} type {POWER GROUND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    set pins 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            $bpin setPlacementStatus FIRM
            incr pins
        }
    }
    if {$pins == 0} {
        error "pdn: $net_name has no M9 strap for its pin"
    }
    puts "pdn: $net_name pins on $pins M9 straps"
}

# Keep signal wires off the PLL
#
# M7 over the PLL is blocked everywhere except on the PLL's own straps and a
# spacing around them, so no signal track is left between them.
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set m7 [$tech findLayer M7]
set margin [expr {round(0.064 * $dbu)}]
set straps {}
foreach net_name {VDDA VSSA} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq $m7 && ![$sbox isVia]} {
                lappend straps [list [expr {[$sbox xMin] - $margin}] [expr {[$sbox xMax] + $margin}]]
            }
        }
    }
}
set x [$pll_box xMin]
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap strap_west strap_east
    if {$strap_west > $x} {
        odb::dbObstruction_create $block $m7 $x [$pll_box yMin] $strap_west [$pll_box yMax]
    }
    set x [expr {max($x, $strap_east)}]
}
if {$x < [$pll_box xMax]} {
    odb::dbObstruction_create $block $m7 $x [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]
}
puts "pdn: M7 over the PLL blocked between [llength $straps] PLL straps"

