# Placed cell density check

proc fail {text} {
    puts "check_density: FAIL, $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the settings
if {![info exists ::env(CHECK_DB)]} {
    fail "CHECK_DB is not set"
}
set db_file $::env(CHECK_DB)
set limit [setting DENSITY_LIMIT 80.0]
set bin_um [setting DENSITY_BIN 10.0]
set min_placeable [setting DENSITY_MIN_PLACEABLE 25.0]
set halo_um [setting DENSITY_HALO 2.0]
set worst_count [setting DENSITY_REPORT 10]
set picture [setting DENSITY_PNG ""]
foreach value [list $limit $bin_um $min_placeable $halo_um $worst_count] {
    if {![string is double -strict $value] || $value < 0} {
        fail "setting $value is not a number"
    }
}

# Read the database
if {![file isfile $db_file] || ![file readable $db_file]} {
    fail "cannot read $db_file"
}
puts "check_density: reading $db_file"
if {[catch {read_db $db_file} message]} {
    fail "cannot read $db_file ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [$core xMin]
set core_south [$core yMin]
set bin [expr {round($bin_um * $dbu)}]
if {$bin <= 0} {
    fail "bin size $bin_um um is too small"
}
set columns [expr {int(ceil(double([$core xMax] - $core_west) / $bin))}]
set bin_rows [expr {int(ceil(double([$core yMax] - $core_south) / $bin))}]
if {$columns < 1 || $bin_rows < 1} {
    fail "core area of [$block getName] is empty"
}
puts [format "check_density: %s, core %.3f x %.3f um, %d x %d bins of %.1f um" [$block getName] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $columns $bin_rows $bin_um]

# Collect the blocked rectangles
#
# Hard placement blockages and every macro with its halo. A macro's own halo
# is used where the database has one, otherwise DENSITY_HALO.
set blocked {}
set blockages 0
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr partial
        continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockages
}
set macros 0
set halo [expr {round($halo_um * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inst_halo [$inst getHalo]
    if {$inst_halo ne "NULL"} {
        lappend blocked [list [expr {[$box xMin] - [$inst_halo xMin]}] [expr {[$box yMin] - [$inst_halo yMin]}] \
            [expr {[$box xMax] + [$inst_halo xMax]}] [expr {[$box yMax] + [$inst_halo yMax]}]]
    } else {
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    incr macros
}
puts "check_density: $blockages hard blockages ($partial partial ones left out), $macros macros with a halo of $halo_um um"

# Sum the placeable row area of each bin
#
# A row segment that a blocked rectangle touches in part of its height is
# blocked for its whole height, because no cell fits there.
array set placeable {}
array set cells {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $bin_rows} {incr row} {
        set placeable($column,$row) 0.0
        set cells($column,$row) 0.0
    }
}

proc add_box {name west south east north} {
    global core_west core_south bin columns bin_rows
    upvar #0 $name bins
    set first_column [expr {max(0, ($west - $core_west) / $bin)}]
    set last_column [expr {min($columns - 1, ($east - 1 - $core_west) / $bin)}]
    set first_row [expr {max(0, ($south - $core_south) / $bin)}]
    set last_row [expr {min($bin_rows - 1, ($north - 1 - $core_south) / $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set bin_west [expr {$core_west + $column * $bin}]
        set dx [expr {min($east, $bin_west + $bin) - max($west, $bin_west)}]
        if {$dx <= 0} continue
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set bin_south [expr {$core_south + $row * $bin}]
            set dy [expr {min($north, $bin_south + $bin) - max($south, $bin_south)}]
            if {$dy <= 0} continue
            set bins($column,$row) [expr {$bins($column,$row) + double($dx) * $dy}]
        }
    }
}

set row_count 0
set row_area 0.0
set free_area 0.0
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    set south [$box yMin]
    set north [$box yMax]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach rect $blocked {
        lassign $rect west rect_south east rect_north
        if {$rect_south >= $north || $rect_north <= $south} continue
        set next {}
        foreach span $free {
            lassign $span span_west span_east
            if {$east <= $span_west || $west >= $span_east} {
                lappend next $span
                continue
            }
            if {$west > $span_west} {
                lappend next [list $span_west $west]
            }
            if {$east < $span_east} {
                lappend next [list $east $span_east]
            }
        }
        set free $next
    }
    foreach span $free {
        lassign $span west east
        add_box placeable $west $south $east $north
        set free_area [expr {$free_area + double($east - $west) * ($north - $south)}]
    }
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    incr row_count
}
if {$row_count == 0} {
    fail "[$block getName] has no rows"
}
set um2 [expr {double($dbu) * $dbu}]
puts [format "check_density: %d rows, %.0f um2 of row area, %.0f um2 placeable" \
    $row_count [expr {$row_area / $um2}] [expr {$free_area / $um2}]]

# Sum the standard cell area of each bin
#
# Every placed standard cell counts, taps, tie cells and buffers included.
# Fillers are left out.
set cell_count 0
set tap_count 0
set filler_count 0
set unplaced 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
        continue
    }
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
        incr filler_count
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    add_box cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr tap_count
    }
    incr cell_count
    if {$cell_count % 10000 == 0} {
        puts "check_density: $cell_count cells binned"
    }
}
puts [format "check_density: %d placed standard cells (%d taps), %.0f um2, %d fillers left out" \
    $cell_count $tap_count [expr {$cell_area / $um2}] $filler_count]
if {$unplaced > 0} {
    fail "$unplaced standard cells are not placed"
}
if {$cell_count == 0} {
    fail "[$block getName] has no placed standard cells"
}

# Judge the bins
#
# A bin is judged when its placeable area is at least DENSITY_MIN_PLACEABLE
# percent of a whole bin. Slivers beside macros and the part bins at the
# core's north and east edges are counted but not judged, because a few
# cells fill them.
set judged {}
set over 0
set slivers_over 0
set judged_count 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $bin_rows} {incr row} {
        set west [expr {$core_west + $column * $bin}]
        set south [expr {$core_south + $row * $bin}]
        set east [expr {min([$core xMax], $west + $bin)}]
        set north [expr {min([$core yMax], $south + $bin)}]
        set free $placeable($column,$row)
        set state($column,$row) none
        if {$free <= 0} {
            continue
        }
        set fill [expr {100.0 * $cells($column,$row) / $free}]
        set share [expr {100.0 * $free / (double($bin) * $bin)}]
        set state($column,$row) sliver
        if {$share < $min_placeable} {
            if {$fill > $limit} {
                incr slivers_over
            }
            continue
        }
        incr judged_count
        set state($column,$row) $fill
        if {$fill > $limit} {
            incr over
        }
        lappend judged [list $fill $column $row $west $south $east $north $free $share]
    }
}
puts [format "check_density: %d bins judged, %d above %.0f%%, %d slivers under %.0f%% placeable above it (not judged)" \
    $judged_count $over $limit $slivers_over $min_placeable]

# Report the worst bins
puts "check_density: worst bins (um; placeable area and its share of a whole bin; cell area over placeable area)"
foreach entry [lrange [lsort -real -decreasing -index 0 $judged] 0 [expr {int($worst_count) - 1}]] {
    lassign $entry fill column row west south east north free share
    puts [format "check_density:   x %6.1f-%6.1f  y %6.1f-%6.1f  placeable %5.1f um2 (%3.0f%%)  fill %5.1f%%" \
        [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [expr {$south / double($dbu)}] \
        [expr {$north / double($dbu)}] [expr {$free / $um2}] $share $fill]
}

# Draw the bin map
#
# One square a bin, north up, cut to the bins with placeable area: dark grey
# without placeable area, light grey for slivers, white to blue up to the
# limit, orange to dark red above it.
proc png_chunk {type data} {
    set body [binary format a4 $type]$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

if {$picture ne ""} {
    set scale 16
    set first_column $columns
    set last_column -1
    set first_row $bin_rows
    set last_row -1
    foreach key [array names state] {
        if {$state($key) eq "none"} continue
        lassign [split $key ,] column row
        set first_column [expr {min($first_column, $column)}]
        set last_column [expr {max($last_column, $column)}]
        set first_row [expr {min($first_row, $row)}]
        set last_row [expr {max($last_row, $row)}]
    }
    set first_column [expr {max(0, $first_column - 1)}]
    set last_column [expr {min($columns - 1, $last_column + 1)}]
    set first_row [expr {max(0, $first_row - 1)}]
    set last_row [expr {min($bin_rows - 1, $last_row + 1)}]
    set width [expr {($last_column - $first_column + 1) * $scale}]
    set edge [binary format c3 {96 96 96}]
    set lines ""
    for {set row $last_row} {$row >= $first_row} {incr row -1} {
        set line ""
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set fill $state($column,$row)
            if {$fill eq "none"} {
                set colour {64 64 64}
            } elseif {$fill eq "sliver"} {
                set colour {176 176 176}
            } elseif {$fill <= $limit} {
                set level [expr {int(255 - 200 * $fill / max($limit, 1.0))}]
                set colour [list $level $level 255]
            } else {
                set level [expr {min(1.0, ($fill - $limit) / max(100.0 - $limit, 1.0))}]
                set colour [list [expr {int(255 - 100 * $level)}] [expr {int(160 * (1.0 - $level))}] 0]
            }
            append line [string repeat [binary format c3 $colour] [expr {$scale - 1}]]$edge
        }
        for {set repeat 1} {$repeat < $scale} {incr repeat} {
            append lines [binary format c 0]$line
        }
        append lines [binary format c 0][string repeat $edge $width]
    }
    set header [binary format IIccccc $width [expr {($last_row - $first_row + 1) * $scale}] 8 2 0 0 0]
    set channel [open $picture wb]
    puts -nonewline $channel "\x89PNG\r\n\x1a\n"
    puts -nonewline $channel [png_chunk IHDR $header]
    puts -nonewline $channel [png_chunk IDAT [zlib compress $lines 9]]
    puts -nonewline $channel [png_chunk IEND ""]
    close $channel
    puts [format "check_density: bin map of x %.0f-%.0f um, y %.0f-%.0f um written to %s" \
        [expr {($core_west + $first_column * $bin) / double($dbu)}] \
        [expr {min([$core xMax], $core_west + ($last_column + 1) * $bin) / double($dbu)}] \
        [expr {($core_south + $first_row * $bin) / double($dbu)}] \
        [expr {min([$core yMax], $core_south + ($last_row + 1) * $bin) / double($dbu)}] $picture]
}

# Give the verdict
if {$over > 0} {
    puts [format "check_density: FAIL, %d of %d bins above %.0f%% of their placeable area" $over $judged_count $limit]
    exit 1
}
puts [format "check_density: PASS, no bin above %.0f%% of its placeable area (%d bins judged)" $limit $judged_count]
