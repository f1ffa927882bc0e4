# Top placement regions

# Label the cells
#
# Synthesis keeps a module's name only on its registers. A gate takes the
# label of the registers it feeds when all of them carry one label, so the
# gates between two hubs stay free.
set fence_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fence_names {u_core u_hub0 u_hub1 u_hub2 u_hub3 u_hub_south}
array unset fence_label
array unset fence_seed

proc fence_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|DHL|DLL|ICG|SDF|ASYNC)} [$master getName]]}]
}

proc fence_sink_labels {inst} {
    global fence_label fence_seed
    set name [$inst getName]
    if {[info exists fence_label($name)]} {
        return $fence_label($name)
    }
    if {[info exists fence_seed($name)] && [fence_sequential $inst]} {
        return [list $fence_seed($name)]
    }
    set fence_label($name) {}
    set labels {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend labels other
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            set load_name [$load_inst getName]
            if {[fence_sequential $load_inst]} {
                lappend labels [expr {[info exists fence_seed($load_name)] ? $fence_seed($load_name) : "other"}]
            } else {
                lappend labels {*}[fence_sink_labels $load_inst]
            }
        }
    }
    set fence_label($name) [lsort -unique $labels]
    return $fence_label($name)
}

foreach inst [$block getInsts] {
    if {[regexp {^([A-Za-z0-9_]+)[./]} [$inst getName] -> prefix]} {
        set fence_seed([$inst getName]) [expr {$prefix in $fence_names ? $prefix : "other"}]
    }
}

set fence_members [dict create]
foreach name $fence_names {
    dict set fence_members $name {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[fence_sequential $inst]} {
        set labels [expr {[info exists fence_seed([$inst getName])] ? $fence_seed([$inst getName]) : "other"}]
    } else {
        set labels [fence_sink_labels $inst]
    }
    if {[llength $labels] == 1 && [lindex $labels 0] in $fence_names} {
        dict lappend fence_members [lindex $labels 0] $inst
    }
}

# Keep every hub box clear of the partitions and the SRAM halos
proc fence_check {boxes} {
    global block fence_dbu
    set halo [expr {round($::env(MACRO_HALO) * $fence_dbu)}]
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $fence_dbu)}}] west south east north
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set bbox [$inst getBBox]
            set margin [expr {[string match flurries_* [[$inst getMaster] getName]] ? 0 : $halo}]
            if {$west < [$bbox xMax] + $margin && $east > [$bbox xMin] - $margin &&
                $south < [$bbox yMax] + $margin && $north > [$bbox yMin] - $margin} {
                error "fences: box $box overlaps [$inst getName]"
            }
        }
    }
}

# Find the top block and the PLL region
#
# The top block is the column above the re-rank, the PLL region the column
# below it. The hubs of slices 0 and 2 take two edge columns of the top
# block under the SRAM halos, those of slices 1 and 3 the corners of the
# PLL region, clear of the ring.
proc fence_um {value} {
    return [expr {$value / double($::fence_dbu)}]
}
set rerank_box [[$block findInst u_rerank] getBBox]
set column_west [fence_um [[[$block findInst u_slice0] getBBox] xMax]]
set column_east [fence_um [[[$block findInst u_slice2] getBBox] xMin]]
set top_south [fence_um [$rerank_box yMax]]
set pll_north [fence_um [$rerank_box yMin]]
set sram_south [fence_um [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        set sram_south [expr {min($sram_south, [fence_um [[$inst getBBox] yMin]] - $::env(MACRO_HALO))}]
    }
}

# Size the hub columns
#
# The hubs of slices 0 and 2 take columns of 9 um at the block's west and east
# edges, full height up to the SRAM halos (354 registers, one cell width
# apart, three a row).
set hub_width 9.0
set hub_south $top_south
set pll_box [[$block findInst u_pll] getBBox]
set ring_west [expr {[fence_um [$pll_box xMin]] - 8.0}]
set ring_east [expr {[fence_um [$pll_box xMax]] + 8.0}]
set hub_boxes [list \
    u_hub0 [list $column_west $hub_south [expr {$column_west + $hub_width}] $sram_south west] \
    u_hub1 [list $column_west 2.16 [expr {min($ring_west, $column_west + 13.5)}] 36.18 west] \
    u_hub2 [list [expr {$column_east - $hub_width}] $hub_south $column_east $sram_south east] \
    u_hub3 [list [expr {max($ring_east, $column_east - 13.5)}] 2.16 $column_east 36.18 east]]
puts [format "fences: top block from %.3f, SRAM halos from %.3f, hubs from %.3f" \
    $top_south $sram_south $hub_south]

# Place the hub registers by hand
#
# A small fence makes the global placer diverge (its fixed area exceeds the
# fence), so the hub registers are placed directly.
# Each goes to the row nearest its slice pin, filled from the slice's edge
# with half a register's width between neighbours for the hub's gates, and
# stays fixed through global placement.
proc hub_place {name box {slice_name ""} {members ""}} {
    global block fence_members fence_dbu
    lassign $box west south east north side
    fence_check [list [list $west $south $east $north]]
    if {$slice_name eq ""} {
        set slice_name [string map {u_hub u_slice} $name]
    }
    if {$members eq ""} {
        set members [dict get $fence_members $name]
    }
    set slice [$block findInst $slice_name]
    set row_height 0.27
    set rows [expr {int(($north - $south) / $row_height)}]
    set row_fill [lrepeat $rows 0.0]

    # find each register's slice pin
    set targets {}
    foreach inst $members {
        if {![fence_sequential $inst]} {
            continue
        }
        set target [expr {($south + $north) / 2.0}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $slice} {
                    set pin [$other getBBox]
                    set target [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $fence_dbu}]
                }
            }
        }
        lappend targets [list $inst $target]
    }

    # fill the nearest row with room
    set width [expr {$east - $west}]
    foreach pair [lsort -real -index 1 $targets] {
        lassign $pair inst target
        set cell_width [expr {[[$inst getMaster] getWidth] / double($fence_dbu)}]
        set wanted [expr {min($rows - 1, max(0, int(($target - $south) / $row_height)))}]
        set row -1
        for {set step 0} {$step < $rows} {incr step} {
            foreach candidate [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
                if {$candidate >= 0 && $candidate < $rows &&
                    [lindex $row_fill $candidate] + $cell_width <= $width} {
                    set row $candidate
                    break
                }
            }
            if {$row >= 0} {
                break
            }
        }
        if {$row < 0} {
            error "fences: $name does not fit in its box"
        }
        set used [lindex $row_fill $row]
        set x [expr {$side eq "west" ? $west + $used : $east - $used - $cell_width}]
        set y [expr {$south + $row * $row_height}]
        $inst setLocation [expr {round($x * $fence_dbu)}] [expr {round($y * $fence_dbu)}]
        $inst setPlacementStatus FIRM
        lset row_fill $row [expr {$used + $cell_width * 2.5}]
    }
    puts [format "fences: %s %d registers placed in %.1f x %.1f um" $name [llength $targets] \
        $width [expr {$north - $south}]]
}

dict for {name box} $hub_boxes {
    hub_place $name $box
}

# Place the south pair bank in the PLL region
#
# Each of its registers drives a pin of slice 1 and one of slice 3. Placed
# freely, the bank went into the top block after its inputs, and every
# output then ran 190 um down a channel beside the re-rank, where no buffer
# can stand, to its slice (T16, fill inputs of slices 1 and 3 up to 71 ps
# late). In the PLL region the crossing is the bank's input, from register
# to register. Alternate registers go beside the hubs of slices 1 and 3,
# between each hub and the ring.
set pocket_west [list [expr {$column_west + 13.5 + 0.5}] 2.16 [expr {$ring_west - 0.5}] 42.0 west]
set pocket_east [list [expr {$ring_east + 0.5}] 2.16 [expr {$column_east - 13.5 - 0.5}] 42.0 east]
set bank_west {}
set bank_east {}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [dict get $fence_members u_hub_south]] {
    if {![fence_sequential $inst]} {
        continue
    }
    if {$index % 2 == 0} {
        lappend bank_west $inst
    } else {
        lappend bank_east $inst
    }
    incr index
}
hub_place u_hub_south $pocket_west u_slice1 $bank_west
hub_place u_hub_south $pocket_east u_slice3 $bank_east

# Keep the PLL region free during global placement
#
# Placed freely, the bound table, the candidate buffers and the parity logic
# of the core went into the PLL region after the hubs of slices 1 and 3 and
# the south bank, and their paths from the top block crossed the re-rank
# twice in one cycle, over 172 um of wire where no buffer can stand (T16
# setup -105.2 ps, 326 endpoints). With the region blocked, only the hand
# placed registers stand in it, and only register to register paths cross.
# The blockages go after global placement (hub_release), and fence_settle
# brings back the gates that serve the region alone.
set pocket_blockages {}
foreach box [list [list $column_west 0.0 $ring_west $pll_north] [list $ring_east 0.0 $column_east $pll_north]] {
    lappend pocket_blockages [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $fence_dbu)}}]]
}

# Place the clock root beside the PLL output
#
# The global placer ignores the clock nets, and it pulled the test mux and
# the start gate into the top block after their fabric-side inputs, so the
# core clock ran 250 um north and back. The mux, the gate and the gate's
# synchronizer sit in a row just north of the ring, over the PLL's clk_out
# pin, and stay fixed through global placement.
set clock_root_names {
    u_clocking.u_clock_mux.u_select_inv
    u_clocking.u_clock_mux.u_mux
    u_clocking.u_start_gate.u_icg
    u_clocking.u_gate_sync.u_first_stage
    u_clocking.u_gate_sync.u_second_stage
}
set clock_out [[$block findInst u_pll] findITerm clk_out]
set root_x [expr {[[$clock_out getBBox] xMin] - round(4.0 * $fence_dbu)}]
set ring_north [expr {[[[$block findInst u_pll] getBBox] yMax] + round(8.0 * $fence_dbu)}]

# Take the first row above the ring, on its sites
#
# A root cell placed between rows was snapped into the blocked band by
# legalization and pushed out of it, once 32 um east of the PLL output.
set root_row NULL
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ring_north && [$box xMin] <= $root_x && [$box xMax] > $root_x &&
        ($root_row eq "NULL" || [$box yMin] < [[$root_row getBBox] yMin])} {
        set root_row $row
    }
}
if {$root_row eq "NULL"} {
    error "fences: no row above the PLL ring at the clock output"
}
set site_width [[$root_row getSite] getWidth]
set row_west [[$root_row getBBox] xMin]
set root_x [expr {$row_west + (($root_x - $row_west + $site_width - 1) / $site_width) * $site_width}]
set root_y [[$root_row getBBox] yMin]
set clock_root_insts {}
foreach name $clock_root_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "fences: no clock root cell $name"
    }
    $inst setOrient [$root_row getOrient]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus FIRM
    set root_x [expr {$root_x + [[$inst getMaster] getWidth] + 4 * $site_width}]
    lappend clock_root_insts $inst
}
puts [format "fences: clock root of %d cells at %.2f um north of the PLL" [llength $clock_root_insts] \
    [expr {($root_y - [[[$block findInst u_pll] getBBox] yMax]) / double($fence_dbu)}]]

# Keep the band over the ring for routing
#
# The nets between the two halves of the PLL region can only pass in the
# band between the ring and the re-rank, so cells are kept out of it above
# the ring, except for the clock root's row.
set band_south [expr {$root_y + [[[lindex $clock_root_insts 0] getMaster] getHeight]}]
set band [list [expr {round($ring_west * $fence_dbu)}] $band_south \
    [expr {round($ring_east * $fence_dbu)}] [$rerank_box yMin]]
odb::dbBlockage_create $block {*}$band

# Drop the taps under it, which the legalizer would flag
lassign $band band_west band_south band_east band_north
set dropped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $band_west && [$box xMin] < $band_east &&
        [$box yMax] > $band_south && [$box yMin] < $band_north} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts [format "fences: band over the ring kept free from %.2f to %.2f um, %d taps dropped" \
    [fence_um $band_south] [fence_um $band_north] $dropped]

# Release the hub registers and the clock root to legalization
proc hub_release {} {
    global fence_members clock_root_insts pocket_blockages
    foreach name {u_hub0 u_hub1 u_hub2 u_hub3 u_hub_south} {
        foreach inst [dict get $fence_members $name] {
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach inst $clock_root_insts {
        $inst setPlacementStatus PLACED
    }
    foreach blockage $pocket_blockages {
        odb::dbBlockage_destroy $blockage
    }
}

# Bring back the gates that serve only the PLL region
#
# Global placement keeps the region free (see above), so a gate between two
# cells of the region, such as the output inverter of a hub register or the
# reset gate of one, lands north of the re-rank. Such a gate goes to the
# centre of its pins, and its neighbours are looked at again, until nothing
# moves. Nets of more than 16 pins (resets, test controls) do not count.
proc fence_settle {} {
    global block fence_dbu
    set split [expr {([[[$block findInst u_slice1] getBBox] yMax] + [[[$block findInst u_slice0] getBBox] yMin]) / 2}]
    set settled 0
    set pending [$block getInsts]
    while {[llength $pending] > 0} {
        set next {}
        foreach inst $pending {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE" || [fence_sequential $inst] ||
                [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$y < $split} {
                continue
            }
            set count 0
            set sum_x 0
            set sum_y 0
            set south 1
            set neighbours {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
                    [llength [$net getITerms]] + [llength [$net getBTerms]] > 16} {
                    continue
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    if {[$box yMin] >= $split} {
                        set south 0
                    }
                    incr count
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} {
                        continue
                    }
                    set box [$other getBBox]
                    set other_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$other_y >= $split} {
                        set south 0
                    }
                    incr count
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y $other_y
                    lappend neighbours [$other getInst]
                }
            }
            if {!$south || $count == 0} {
                continue
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            incr settled
            lappend next {*}$neighbours
        }
        set pending {}
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $next] {
            if {$inst ni $pending} {
                lappend pending $inst
            }
        }
    }
    puts "fences: $settled gates brought back into the PLL region"
}
