# Top floorplan stage

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Read the views and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lef $::env(PARTITION_LEFS) {
    puts "floorplan: partition view $lef"
    read_lef $lef
}
# Drop the parameter lists of black-box instances
#
# Yosys writes the partitions' default parameters onto their instances, and
# the netlist reader does not parse a parameter list, so the stage reads a
# copy without them. Nothing overrides a partition parameter.
set channel [open $::env(TOP_NETLIST)]
set netlist [read $channel]
close $channel
set removed [regsub -all {#\(\s*(\.\w+\([^()]*\),?\s*)*\)\s*} $netlist {} netlist]
set channel [open $results/1_3_netlist.v w]
puts -nonewline $channel $netlist
close $channel
puts "floorplan: $removed parameter lists dropped from $::env(TOP_NETLIST)"
read_verilog $results/1_3_netlist.v
link_design flurries_top

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Partition footprints
set slice_master [$db findMaster flurries_slice]
set rerank_master [$db findMaster flurries_rerank]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set rerank_width [microns [$rerank_master getWidth]]
set rerank_height [microns [$rerank_master getHeight]]
puts [format "floorplan: slice %.3f x %.3f um, re-rank %.3f x %.3f um" \
    $slice_width $slice_height $rerank_width $rerank_height]

# Derive the die
#
# The slices fill the four corners. The centre column holds the re-rank with
# a channel on each side, beside the slices' port bands, where the nets of
# slices 1 and 3 and the fill trunk to the south hubs run without crossing
# the re-rank. The die height follows from the width at 1.5:1 in whole rows,
# and the top block takes what the re-rank and the PLL region leave. The PLL
# region holds the PLL with its 8 um ring (44 um) and a band of 14.86 um
# above it, where the nets between the region's two halves and those of
# slices 1 and 3 turn.
#
# Widen the band to 24 rows more than T34's 8.38 um, because 247 nets run
# between the region's halves and 97 more end in the strip over the ring,
# and T34's global route overflowed by 185 at the band's west end, where its
# detailed route left 242 violations.
set channel_width $::env(TOP_CHANNEL)
set row_height 0.27
set column_west $slice_width
set column_east [expr {$slice_width + $rerank_width + 2 * $channel_width}]
set die_width [expr {2 * $slice_width + $rerank_width + 2 * $channel_width}]
set die_height [expr {$row_height * round($die_width / 1.5 / $row_height)}]
set pll_region_height 58.86
set top_block_height [expr {$die_height - $rerank_height - $pll_region_height}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.4f, channels %.3f um, top block %.3f um, PLL region %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $channel_width $top_block_height $pll_region_height]
if {$top_block_height < 40.0 || $die_height < 2 * $slice_height} {
    error "floorplan: the top block is only $top_block_height um tall"
}

# Put the slices' M4 and M6 pins on the top's tracks
#
# The slice's pins lie on its own tracks. Flipped at the south edge and
# upright at the north edge, they fell up to half a pitch between the top's
# stock tracks, and T8 and T9 had about 10,000 detailed routing violations
# at the slices' ports. With the pins 4 nm off the tracks, T10 still had
# 7,224 there, against 128 at the south slices, whose pins were on them.
# No one grid fits both halves, so the top's M4 and M6 tracks take the
# south slices' offset up to the north slices' lower edge and the north
# slices' offset above it. The re-rank spans the change, and the top has
# no horizontal wire over it.
set track_pitch {M4 48 M6 64}
set pin_offsets [dict create]
foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer_name [[$box getTechLayer] getName]
            if {![dict exists $track_pitch $layer_name]} continue
            set pitch [dict get $track_pitch $layer_name]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            dict incr pin_offsets "$layer_name [expr {$centre % $pitch}]"
        }
    }
}
set slice_dbu [$slice_master getHeight]
set north_y [expr {round(($die_height - $slice_height) * $dbu)}]
set south_offset [dict create]
set north_offset [dict create]
dict for {layer_name pitch} $track_pitch {
    set best_count 0
    dict for {key count} $pin_offsets {
        lassign $key key_layer offset
        if {$key_layer eq $layer_name && $count > $best_count} {
            set best_count $count
            set pin_offset $offset
        }
    }
    dict set south_offset $layer_name [expr {(($slice_dbu - $pin_offset) % $pitch + $pitch) % $pitch}]
    dict set north_offset $layer_name [expr {($north_y + $pin_offset) % $pitch}]
    puts [format "floorplan: %s tracks at offset %d nm in the south and %d nm in the north, on %d of the slice's pins" \
        $layer_name [dict get $south_offset $layer_name] [dict get $north_offset $layer_name] $best_count]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set block [ord::get_db_block]
set die_top [expr {round($die_height * $dbu)}]
dict for {layer_name pitch} $track_pitch {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX $x_origin $x_count $x_step
    set south_origin [dict get $south_offset $layer_name]
    set south_count [expr {($north_y - $south_origin - 1) / $pitch + 1}]
    set north_origin [expr {$north_y + (([dict get $north_offset $layer_name] - $north_y) % $pitch + $pitch) % $pitch}]
    set south_last [expr {$south_origin + ($south_count - 1) * $pitch}]
    if {$north_origin - $south_last < $pitch} {
        incr north_origin $pitch
    }
    set north_count [expr {($die_top - $north_origin) / $pitch}]
    $grid addGridPatternY $south_origin $south_count $pitch
    $grid addGridPatternY $north_origin $north_count $pitch
}

# Sort the macros by master and name
set slices {}
set stream_rams {}
set read_rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- $master {
        flurries_slice {
            regexp {u_slice(\d)} $name -> index
            dict set slices $index $inst
        }
        flurries_rerank {
            set rerank $inst
        }
        cluster_pll {
            set pll $inst
        }
        fakeregfile_64x64 {
            regexp {g_word\\?\[(\d)\\?\]} $name -> index
            dict set stream_rams $index $inst
        }
        fakeregfile_128x64 {
            regexp {g_word\\?\[(\d)\\?\]} $name -> index
            dict set read_rams $index $inst
        }
        default {
            if {[[$inst getMaster] isBlock]} {
                error "floorplan: no place for $name ($master)"
            }
        }
    }
}
if {[dict size $slices] != 4 || [dict size $stream_rams] != 2 || [dict size $read_rams] != 4} {
    error "floorplan: expected 4 slices, 2 stream and 4 read SRAMs"
}

# Place the partitions
#
# Slices 0 and 2 face the top block with their port bands, slices 1 and 3
# are flipped so that theirs face the PLL region. A flipped copy abutting an
# upright one cannot have its M4 and M6 pins on the top's tracks (the track
# offsets are not half a pitch), so the partitions are placed directly rather
# than by place_macro, and their pins are drawn a pitch and a width tall.
set slice_place {
    0 {R0 west north}
    1 {MX west south}
    2 {MY east north}
    3 {R180 east south}
}
proc place_partition {inst orientation x y} {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}
dict for {index place} $slice_place {
    lassign $place orientation side half
    set x [expr {$side eq "west" ? 0 : $column_east}]
    set y [expr {$half eq "south" ? 0 : $die_height - $slice_height}]
    place_partition [dict get $slices $index] $orientation $x $y
}
place_partition $rerank R0 [expr {$column_west + $channel_width}] $pll_region_height

# Keep the gaps between the north and south slices free
#
# The 1.5:1 die is taller than two slices, which leaves a gap of a few rows
# between the north and the south slice on each side. No cell belongs there,
# so its rows are cut back to the centre column.
set gap_south [expr {round($slice_height * $dbu)}]
set gap_north [expr {round(($die_height - $slice_height) * $dbu)}]
set column_box [list [expr {round($column_west * $dbu)}] [expr {round($column_east * $dbu)}]]
set gap_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $gap_south || [$box yMax] > $gap_north} continue
    lassign $column_box keep_west keep_east
    set site [$row getSite]
    set site_step [$row getSpacing]
    set first [expr {int(ceil(($keep_west - [$box xMin]) / double($site_step)))}]
    set sites [expr {int(($keep_east - [$box xMin]) / $site_step) - $first}]
    set row_args [list $block [$row getName] $site [expr {[$box xMin] + $first * $site_step}] [$box yMin] \
        [$row getOrient] HORIZONTAL $sites $site_step]
    odb::dbRow_destroy $row
    odb::dbRow_create {*}$row_args
    incr gap_rows
}
puts [format "floorplan: %d rows in the slice gaps cut back to the column" $gap_rows]

# Place the PLL mid-south
#
# The PLL sits on the M5 and M6 pitches (0.048 and 0.064 um) so that its
# pins and supply straps are on the top's tracks. Its ring of 8 um reaches
# the south edge.
set ring 8.0
set pll_width [microns [[$pll getMaster] getWidth]]
set pll_height [microns [[$pll getMaster] getHeight]]
set pll_x [expr {0.048 * round(($column_west + $column_east - $pll_width) / 2 / 0.048)}]
set pll_y [expr {0.064 * round($ring / 0.064)}]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0
set keepout [list [expr {$pll_x - $ring}] [expr {$pll_y - $ring}] \
    [expr {$pll_x + $pll_width + $ring}] [expr {$pll_y + $pll_height + $ring}]]
puts [format "floorplan: PLL at %.3f %.3f, keep-out %s" $pll_x $pll_y $keepout]

# Place the crossing SRAMs under their pins
#
# Each pair faces a logic strip: the west SRAM is mirrored (pins east), the
# east one is not (pins west). The stream-input pair lies under the s_axis
# pins at the west end of the top block, the two read-data pairs under
# m_axi_rdata at the east end. Word 0 holds the lowest data bits and is the
# westmost, as the pins are.
#
# The stream-input strip is 10 um. The read-data strips are 11.88 um (22
# sites): at 10 um, 6 um of rows between the halos, the logic of two
# 128x64 SRAMs' pins filled the 10 um bins of the strip between words 0 and
# 1 to 93.1% and 87.3% on T37's placement (make check-density).
set halo 2.0
set stream_strip 10.0
set read_strip 11.88
set site_width 0.054
set ram_top [expr {$die_height - 8.0}]
proc place_pair {west_inst east_inst west_x strip} {
    global ram_top row_height site_width
    set width [microns [[$west_inst getMaster] getWidth]]
    set height [microns [[$west_inst getMaster] getHeight]]
    set y [expr {$row_height * floor(($ram_top - $height) / $row_height)}]
    set west_x [expr {$site_width * ceil($west_x / $site_width)}]
    set east_x [expr {$site_width * round(($west_x + $width + $strip) / $site_width)}]
    place_macro -macro_name [$west_inst getName] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [$east_inst getName] -location [list $east_x $y] -orientation R0
    return [expr {$east_x + $width}]
}
place_pair [dict get $stream_rams 0] [dict get $stream_rams 1] [expr {$column_west + $halo}] $stream_strip
set read_width [microns [[[dict get $read_rams 0] getMaster] getWidth]]
set read_pair_width [expr {2 * $read_width + $read_strip}]
set read_west [expr {$column_east - $halo - 2 * $read_pair_width - $halo}]
set read_middle [place_pair [dict get $read_rams 0] [dict get $read_rams 1] $read_west $read_strip]
place_pair [dict get $read_rams 2] [dict get $read_rams 3] [expr {$read_middle + $halo}] $read_strip

# Keep the ring free of cells
#
# Rows are cut over the PLL and its ring, so that no cell, tap or rail lies
# there, and a hard blockage covers the same box for the placer.
proc cut_rows {west south east north} {
    global block
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $south || [$box yMin] >= $north} continue
        if {[$box xMax] <= $west || [$box xMin] >= $east} continue
        set site [$row getSite]
        set site_step [$row getSpacing]
        set orientation [$row getOrient]
        set row_name [$row getName]
        set row_west [$box xMin]
        set row_east [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($west - $row_west) / $site_step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${row_name}_west $site $row_west $row_y $orientation HORIZONTAL $west_sites $site_step
        }
        set east_start [expr {$row_west + $site_step * int(ceil(($east - $row_west) / double($site_step)))}]
        set east_sites [expr {($row_east - $east_start) / $site_step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${row_name}_east $site $east_start $row_y $orientation HORIZONTAL $east_sites $site_step
        }
        incr cut
    }
    return $cut
}
lassign $keepout keep_west keep_south keep_east keep_north
set keep_box [list [expr {round($keep_west * $dbu)}] [expr {round($keep_south * $dbu)}] \
    [expr {round($keep_east * $dbu)}] [expr {round($keep_north * $dbu)}]]
lassign $keep_box box_west box_south box_east box_north

# Cut one row more above the ring
#
# The first row above the ring has its rail 10 nm from the ring's edge, and
# the grid drops the vias from the M5 straps there because they would reach
# into the ring. In T11 that row held the start gate and the south clock
# root, both cut off from VDD.
set row_dbu [expr {round($row_height * $dbu)}]
set cut [cut_rows $box_west $box_south $box_east [expr {$box_north + $row_dbu}]]
odb::dbBlockage_create $block {*}$keep_box
puts "floorplan: $cut rows cut around the PLL"

# Drop the bottom row in the column
#
# Its VSS rail lies on the die's south edge, where the grid places no via to
# the M5 straps, and T11 had 468 VSS pins cut off there. Under the slices the
# row stays, as nothing is placed there.
set cut [cut_rows [expr {round($column_west * $dbu)}] 0 [expr {round($column_east * $dbu)}] 1]
puts "floorplan: $cut bottom rows cut back to the slices"

# Keep the ring free of signal wires
#
# M1 to M7 are blocked over the ring. M5 stays open in a column above the
# PLL's pins, the only way in for its signals. The blockage over the PLL
# itself is added with the grid, around the PLL's own straps.
set pll_box [$pll getBBox]
set pin_west [[$pll getBBox] xMax]
set pin_east [[$pll getBBox] xMin]
foreach iterm [$pll getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_west [expr {min($pin_west, [$pin_box xMin])}]
    set pin_east [expr {max($pin_east, [$pin_box xMax])}]
}
set access [expr {round(0.2 * $dbu)}]
set pin_west [expr {$pin_west - $access}]
set pin_east [expr {$pin_east + $access}]
set ring_boxes [list \
    [list $box_west $box_south [$pll_box xMin] $box_north] \
    [list [$pll_box xMax] $box_south $box_east $box_north] \
    [list [$pll_box xMin] $box_south [$pll_box xMax] [$pll_box yMin]] \
    [list [$pll_box xMin] [$pll_box yMax] [$pll_box xMax] $box_north]]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    foreach box $ring_boxes {
        lassign $box west south east north
        if {$layer_name eq "M5" && $south == [$pll_box yMax]} {
            odb::dbObstruction_create $block $layer $west $south $pin_west $north
            odb::dbObstruction_create $block $layer $pin_east $south $east $north
        } else {
            odb::dbObstruction_create $block $layer $west $south $east $north
        }
    }
}
puts [format "floorplan: ring blocked on M1-M7, M5 open over the PLL pins from %.3f to %.3f" \
    [microns $pin_west] [microns $pin_east]]

# Place the pins
source flow/top/pins.tcl

write_db $results/2_1_floorplan.odb
