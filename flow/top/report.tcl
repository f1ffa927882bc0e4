# Placed top report

set report_file $reports/3_place.rpt
set channel [open $report_file w]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {box} {
    return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# Sort the area
#
# Utilization counts the top's cells, taps, SRAMs and the PLL over the die
# less the partition footprints and the PLL's ring.
set die_area [area_um2 [$block getDieArea]]
set partition_area 0.0
set macro_area 0.0
set cell_area 0.0
set cells 0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 [$inst getBBox]]
    if {[$master getName] in {flurries_slice flurries_rerank}} {
        set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor] && ![string match TAPCELL* [$master getName]]} {
            dict incr flavors $flavor
            incr cells
        }
    }
}
set pll_box [[$block findInst u_pll] getBBox]
set ring_area [expr {([$pll_box getDX] + 16.0 * $dbu) * ([$pll_box getDY] + 16.0 * $dbu) / $dbu / $dbu - [area_um2 $pll_box]}]
set top_area [expr {$die_area - $partition_area - $ring_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $top_area}]
puts $channel [format "die %.0f um2, partitions %.0f um2, PLL ring %.0f um2, top area %.0f um2" \
    $die_area $partition_area $ring_area $top_area]
puts $channel [format "top cells and taps %.0f um2, SRAMs and PLL %.0f um2" $cell_area $macro_area]
puts $channel [format "utilization %.1f%%" $utilization]
puts $channel "cells $cells (taps aside)"
dict for {flavor count} $flavors {
    puts $channel [format "flavor %s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $channel

# Timing at the slow corner
report_worst_slack -max -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report_file
puts "report:\n[exec head -14 $report_file]"

# Picture
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/3_place.png
