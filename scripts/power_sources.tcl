# Bump feed points of the top's supplies

# Read the top's grid
#
# Run with POWER_DB set to a top database that holds the grid. The feed
# points are printed as the [power] sources of signoff/flurries_top.toml.
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]

# Collect the M9 straps of each net
proc m9_straps {net_name} {
    global block m9
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "power_sources: $net_name has no M9 strap"
    }
    return [lsort -unique $straps]
}

# Place the core bumps
#
# VDD and VSS bumps alternate in a checkerboard of 21.6 um columns and
# 25 um rows, so each rail has a bump every 43.2 um along a row, offset by
# half that in the next row. A bump is a pad 16 um across, centred between
# its neighbours, that feeds the nearest M9 strap of its rail (at most
# 3.6 um off its centre) at five points 3.6 um apart. None lies over the
# PLL's own straps.
set pitch_x [expr {round(21.6 * $dbu)}]
set pitch_y [expr {round(25.0 * $dbu)}]
set step_y [expr {round(3.6 * $dbu)}]
set first_y [expr {[$die yMin] + $pitch_y / 2}]
set rail_parity [dict create VDD 0 VSS 1]
foreach net_name {VDD VSS} {
    set bumps {}
    set straps [lsort -integer -index 0 [m9_straps $net_name]]
    set first_x [lindex $straps 0 0]
    foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {($x1 - $first_x) % $pitch_x != 0} {
            continue
        }
        set column [expr {($x1 - $first_x) / $pitch_x}]
        set x [expr {($x1 + $x2) / 2}]
        for {set y $first_y} {$y < [$die yMax]} {incr y $pitch_y} {
            set row [expr {($y - $first_y) / $pitch_y}]
            if {($column + $row) % 2 != [dict get $rail_parity $net_name]} {
                continue
            }
            if {$y - 2 * $step_y < $y1 || $y + 2 * $step_y > $y2} {
                continue
            }
            set points {}
            foreach offset {-2 -1 0 1 2} {
                lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] \
                    [expr {($y + $offset * $step_y) / double($dbu)}]]
            }
            lappend bumps [join $points {, }]
        }
    }
    if {[llength $bumps] == 0} {
        error "power_sources: no bump site on $net_name"
    }

    # Write a bump a line, because the tool's output breaks lines of over 4 kB
    puts "sources.$net_name = \["
    foreach bump [lrange $bumps 0 end-1] {
        puts "    $bump,"
    }
    puts "    [lindex $bumps end]"
    puts "\]"
}

# Place one bump on each PLL supply
#
# VDDA and VSSA each get a bump of their own at the middle of their
# middle M9 strap.
foreach net_name {VDDA VSSA} {
    set straps [lsort -integer -index 0 [m9_straps $net_name]]
    lassign [lindex $straps [expr {[llength $straps] / 2}]] x1 y1 x2 y2
    puts [format {sources.%s = [["M9", %.3f, %.3f]]} $net_name \
        [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
}
