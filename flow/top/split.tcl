# Top split of the south pair bank's nets

# Split each net shared by slices 1 and 3 in the top block
#
# Each register of the south pair bank drives a pin of slice 1 and one of
# slice 3, on either side of the PLL. Its shortest tree runs one trunk down
# the column and branches over the ring, where nothing may be routed
# (1,400 to 1,700 overflow in the trial routes without this stage). Each
# such net gets one buffer for each side in the top block, so that every
# branch runs down its own side by itself. The clock, the scan enable, tie
# nets and the core reset, which starts beside the PLL, are left alone.
set split_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set split_groups {
    west {u_hub1.* u_slice1}
    east {u_hub3.* u_slice3}
}
proc split_group {iterm} {
    global split_groups
    set name [[$iterm getInst] getName]
    dict for {side patterns} $split_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

set split_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] eq "rst_n"} {
        continue
    }
    set loads [dict create west {} east {}]
    set driver ""
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        incr count
        set side [split_group $iterm]
        if {$side ne ""} {
            dict lappend loads $side $iterm
        }
    }
    if {[llength [dict get $loads west]] == 0 || [llength [dict get $loads east]] == 0 || $count > 32} {
        continue
    }
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lappend split_nets [list $net $loads]
}

# Rows of buffers along the top block's south edge
#
# The hub columns of slices 0 and 2 take the block's edges, so each side's
# buffers start beside them and run towards the centre, eight cell widths
# apart, in as many rows as they need. Packed one width apart, they and the
# repairs around them filled the rows above the re-rank to 98% (T8). The
# centre is left free for the clock trunk's buffer.
set split_south [expr {[$rerank_box yMax] + round(0.27 * $split_dbu)}]
set split_row [expr {round(0.27 * $split_dbu)}]
set split_step [expr {8 * [$split_master getWidth]}]
set split_centre [expr {([$rerank_box xMin] + [$rerank_box xMax]) / 2}]
set split_span [dict create \
    west [list [expr {round(($column_west + $hub_width + 1.0) * $split_dbu)}] [expr {$split_centre - round(3.0 * $split_dbu)}]] \
    east [list [expr {$split_centre + round(3.0 * $split_dbu)}] [expr {round(($column_east - $hub_width - 1.0) * $split_dbu)}]]]
set split_next [dict create west {} east {}]
dict for {side span} $split_span {
    dict set split_next $side [list [lindex $span 0] $split_south]
}

set split_insts {}
set index 0
foreach pair $split_nets {
    lassign $pair net loads
    foreach side {west east} {
        set name split_${side}_$index
        set inst [odb::dbInst_create $block $split_master $name]
        set branch [odb::dbNet_create $block $name]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $branch
        foreach iterm [dict get $loads $side] {
            $iterm disconnect
            $iterm connect $branch
        }

        # Step along the row, then up a row
        lassign [dict get $split_next $side] x y
        lassign [dict get $split_span $side] west east
        if {$x + [$split_master getWidth] > $east} {
            set x $west
            set y [expr {$y + $split_row}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set split_next $side [list [expr {$x + $split_step}] $y]
        lappend split_insts $inst
    }
    incr index
}
set split_north [expr {max([lindex [dict get $split_next west] 1], [lindex [dict get $split_next east] 1]) + $split_row}]
fence_check [list [list [fence_um [lindex [dict get $split_span west] 0]] [fence_um $split_south] \
    [fence_um [lindex [dict get $split_span east] 1]] [fence_um $split_north]]]
puts [format "split: %d nets shared by the south hubs, %d buffers in rows from %.2f to %.2f um" \
    [llength $split_nets] [llength $split_insts] [fence_um $split_south] [fence_um $split_north]]

# Release the buffers to legalization
#
# They are not marked do-not-touch, because the resizer stops with RSZ-3006
# when it has to buffer a net in front of such a load.
proc split_release {} {
    global split_insts
    foreach inst $split_insts {
        $inst setPlacementStatus PLACED
    }
}
