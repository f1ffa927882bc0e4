# Top pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the north-edge order
set order_file flow/top/north_pins.txt
set north_pins {}
set channel [open $order_file]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend north_pins "$bus\[$bit\]"
        }
    } elseif {[regexp {^\w+$} $line]} {
        lappend north_pins $line
    } else {
        error "pins: cannot read '$line' in $order_file"
    }
}
close $channel
foreach name $north_pins {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $order_file names $name, which is not a port"
    }
}

# Sort the other signal ports
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $north_pins} {
        lappend south_pins [$bterm getName]
    }
}

# Track origin and pitch of a vertical layer
proc track_pattern {layer_name} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    return [lrange [$grid getGridPatternX 0] 0 2]
}

proc on_track {x layer_name} {
    lassign [track_pattern $layer_name] origin count step
    return [expr {$origin + $step * round(($x - $origin) / double($step))}]
}

# Pin shapes: minimum width, 0.192 um deep
set pin_depth 0.192
proc place_edge_pin {name layer_name x edge} {
    global dbu die pin_depth
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set x_track [expr {[on_track [expr {round($x * $dbu)}] $layer_name] / double($dbu)}]
    if {$edge eq "north"} {
        set y [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]
    } else {
        set y [expr {[$die yMin] / double($dbu) + $pin_depth / 2}]
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x_track $y] \
        -pin_size [list $width $pin_depth]
}

# North edge over the top block
#
# Neighbours alternate between M5 and M7, so pins on one layer are two steps
# apart. The step must leave at least two tracks between pins of one layer.
set north_west [expr {$column_west + 1.0}]
set north_east [expr {$column_east - 1.0}]
set north_step [expr {($north_east - $north_west) / ([llength $north_pins] - 1)}]
foreach layer_name {M5 M7} {
    lassign [track_pattern $layer_name] origin count step
    if {2 * $north_step * $dbu < 2 * $step} {
        error [format "pins: %d north pins leave %.3f um between %s pins" \
            [llength $north_pins] [expr {2 * $north_step}] $layer_name]
    }
}
set index 0
foreach name $north_pins {
    set layer_name [expr {$index % 2 ? "M7" : "M5"}]
    place_edge_pin $name $layer_name [expr {$north_west + $index * $north_step}] north
    incr index
}
puts [format "pins: %d north pins from %.3f to %.3f um, %.3f um apart, on M5 and M7" \
    [llength $north_pins] $north_west $north_east $north_step]

# South edge beside the PLL
#
# clk_ref is next to the ring on its west side and the other pins follow
# outwards on the side of what they serve. The scan ports of the east slices
# and the re-rank (chains 4 to 9) and the top's scan outputs lie east of the
# ring, the rest west of it. A scan port on the far side of its slice
# had to pass under the ring (273 overflow in the trial route).
set south_step 0.48
set west_pins {}
set east_pins {}
foreach name [lsort -dictionary $south_pins] {
    if {$name eq "clk_ref"} continue
    set east 0
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
        set east [expr {($bit >= 4 && $bit <= 9) || ($direction eq "out" && $bit >= 10)}]
    }
    if {$east} {
        lappend east_pins $name
    } else {
        lappend west_pins $name
    }
}
set x [expr {$keep_west - 1.0}]
foreach name [concat clk_ref $west_pins] {
    place_edge_pin $name M5 $x south
    set x [expr {$x - $south_step}]
}
if {$x < $column_west} {
    error "pins: south pins reach past the centre column on the west"
}
set x [expr {$keep_east + 1.0}]
foreach name $east_pins {
    place_edge_pin $name M5 $x south
    set x [expr {$x + $south_step}]
}
if {$x > $column_east} {
    error "pins: south pins reach past the centre column on the east"
}
puts "pins: clk_ref and [llength $west_pins] pins west of the ring, [llength $east_pins] east of it"
