# Slice clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_count $::env(CLOCK_TRUNK_TAPS)
set branch_count $::env(CLOCK_TRUNK_BRANCHES)

# Read the register clock pins
set sinks {}
foreach pin [$clock_net getITerms] {
    lassign [$pin getAvgXY] found x y
    lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] 1]
}
puts "clock_trunk: [llength $sinks] register clock pins"

# Keep buffers 1 um outside the SRAM halos and 2 um inside the core
set halo [expr {$::env(MACRO_HALO) + 1.0}]
set blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [list \
        [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu) + 2}] [expr {[$core yMin] / double($dbu) + 2}] \
    [expr {[$core xMax] / double($dbu) - 2}] [expr {[$core yMax] / double($dbu) - 2}]]

# Move a point out of every blockage by the shortest way
proc free_point {x y} {
    global blockages core_box
    lassign $core_box x1 y1 x2 y2
    set x [expr {min(max($x, $x1), $x2)}]
    set y [expr {min(max($y, $y1), $y2)}]
    foreach pass {1 2 3} {
        set moved 0
        foreach box $blockages {
            lassign $box a1 b1 a2 b2
            if {$x <= $a1 || $x >= $a2 || $y <= $b1 || $y >= $b2} continue
            set best {}
            foreach {distance nx ny} [list [expr {$x - $a1}] $a1 $y [expr {$a2 - $x}] $a2 $y \
                                         [expr {$y - $b1}] $x $b1 [expr {$b2 - $y}] $x $b2] {
                if {$nx < $x1 || $nx > $x2 || $ny < $y1 || $ny > $y2} continue
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $nx $ny]
                }
            }
            lassign $best distance x y
            set moved 1
        }
        if {!$moved} break
    }
    return [list $x $y]
}

# Group points around weighted centres
#
# Points are {object x y weight}. The seeds are taken at even steps of
# weight along strips 20 um high, so that dense areas get more groups.
proc group_points {points count} {
    set ordered [lsort -real -index 0 [lmap point $points {
        lassign $point object x y weight
        list [expr {int($y / 20.0) * 1000.0 + $x}] $point
    }]]
    set total 0.0
    foreach point $points {
        set total [expr {$total + [lindex $point 3]}]
    }
    set centres {}
    set step [expr {$total / $count}]
    set next [expr {$step / 2.0}]
    set running 0.0
    foreach item $ordered {
        set point [lindex $item 1]
        set running [expr {$running + [lindex $point 3]}]
        while {$running >= $next && [llength $centres] < $count} {
            lappend centres [lrange $point 1 2]
            set next [expr {$next + $step}]
        }
    }
    foreach iteration [lrepeat 30 0] {
        set members [lrepeat [llength $centres] {}]
        foreach point $points {
            lassign $point object x y
            set best 0
            set best_distance -1
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset members $best [linsert [lindex $members $best] end $point]
        }
        set centres {}
        set groups {}
        foreach group $members {
            if {[llength $group] == 0} continue
            set sum_x 0.0
            set sum_y 0.0
            set sum_weight 0.0
            foreach point $group {
                lassign $point object x y weight
                set sum_x [expr {$sum_x + $x * $weight}]
                set sum_y [expr {$sum_y + $y * $weight}]
                set sum_weight [expr {$sum_weight + $weight}]
            }
            lappend centres [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
            lappend groups [list [lindex $centres end] $sum_weight $group]
        }
    }
    return $groups
}

# Add a trunk buffer and its output net
proc add_buffer {name x y input_net} {
    global block dbu trunk_master
    lassign [free_point $x $y] x y
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    return [list $buffer $net $x $y]
}

# Group the registers into taps, the taps into branches
set taps [group_points $sinks $tap_count]
set tap_points {}
set index 0
foreach tap $taps {
    lassign $tap centre weight members
    lappend tap_points [list $index {*}$centre $weight]
    incr index
}
set branches [group_points $tap_points $branch_count]

# Place the root at the clock pin
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
foreach item $sinks {
    [lindex $item 0] disconnect
}
lassign [add_buffer clock_trunk_root $pin_x $pin_y $clock_net] root root_net root_x root_y

# Drive each branch along the band, then down its column
#
# The path runs first west or east along the root's row, then north or
# south, which keeps it in the band and the spines. A branch within
# CLOCK_TRUNK_SPAN um of the root sits at the centre of its taps. A
# farther one stops one span short of that centre, so that it drives its
# taps over one span, and repeaters at most a span apart lead to it.
set span $::env(CLOCK_TRUNK_SPAN)

proc path_point {across down run} {
    global root_x root_y
    if {$run <= abs($across)} {
        return [list [expr {$root_x + ($across < 0 ? -$run : $run)}] $root_y]
    }
    set rise [expr {$run - abs($across)}]
    return [list [expr {$root_x + $across}] [expr {$root_y + ($down < 0 ? -$rise : $rise)}]]
}

# Give every branch the same number of repeaters
#
# Near branches get their repeaters along their shorter paths, so that
# the stage count is equal and only the distance to the far spine shows
# in the skew.
set paths {}
set repeaters 0
foreach branch $branches {
    lassign $branch centre weight members
    lassign [free_point {*}$centre] cx cy
    set across [expr {$cx - $root_x}]
    set down [expr {$cy - $root_y}]
    set length [expr {abs($across) + abs($down)}]
    set reach [expr {$length <= $span ? $length : $length - $span}]
    set repeaters [expr {max($repeaters, int(ceil($reach / $span)) - 1)}]
    lappend paths [list $across $down $reach]
}

set tap_nets {}
set branch_index 0
foreach branch $branches path $paths {
    lassign $branch centre weight members
    lassign $path across down reach
    set input_net $root_net
    for {set step 1} {$step <= $repeaters} {incr step} {
        lassign [path_point $across $down [expr {$reach * $step / ($repeaters + 1)}]] x y
        lassign [add_buffer clock_trunk_branch_${branch_index}_repeater_$step $x $y $input_net] buffer input_net
    }
    lassign [path_point $across $down $reach] bx by
    lassign [add_buffer clock_trunk_branch_$branch_index $bx $by $input_net] buffer branch_net bx by
    puts [format "clock_trunk: branch %d at %.1f %.1f, %d taps, %d registers, %.0f um from the root, %d repeaters" \
        $branch_index $bx $by [llength $members] [expr {int($weight)}] $reach $repeaters]

    # Place each tap at the centre of its registers
    foreach member $members {
        set tap_index [lindex $member 0]
        lassign [lindex $taps $tap_index] tap_centre tap_weight tap_sinks
        lassign $tap_centre tx ty
        lassign [add_buffer clock_trunk_tap_$tap_index $tx $ty $branch_net] buffer tap_net tx ty
        foreach item $tap_sinks {
            [lindex $item 0] connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
        puts [format "clock_trunk:   tap %d at %.1f %.1f, %d registers, %.0f um from the branch" \
            $tap_index $tx $ty [llength $tap_sinks] [expr {abs($tx - $bx) + abs($ty - $by)}]]
    }
    incr branch_index
}

# Build the tree below the taps
clock_tree_synthesis -clk_nets $tap_nets -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -buf_list $::env(CLOCK_TRUNK_LEAF_BUFFERS)

# Let each tap drive the level below the tree's own root buffer
#
# The tree builder puts a root buffer of its own right below each tap,
# which would add a stage to every path.
set removed 0
foreach name $tap_nets {
    set net [$block findNet $name]
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set below [[$buffer findITerm Y] getNet]
    foreach pin [$below getITerms] {
        if {[$pin isInputSignal]} {
            $pin disconnect
            $pin connect $net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
    incr removed
}
puts "clock_trunk: $removed tree root buffers taken out below the taps"
