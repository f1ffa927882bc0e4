# Draw the top's supply grid again in the ECO stage
#
# Sourced by flow/common/eco_timing.tcl (ECO_GRID_SCRIPT) once every signal
# wire is removed and before the detailed route, for a routed database whose
# grid is older than flow/top/grid.tcl. T28 takes T19's route, drawn before
# the SRAMs' M7 straps, M8 every 5.4 um and the VSS via stacks beside the
# north ports. The old grid, its supply pins and the M7 blockages that follow
# its straps (over the slices from flow/top/fastroute.tcl, over the PLL from
# flow/top/grid.tcl) are removed, flow/top/grid.tcl draws the grid, and
# fastroute.tcl blocks M7 over the slices again. The core straps on M1 to M7
# come back where they were, so the global routes still fit them; the
# detailed router works around the SRAMs' new M7 straps.
#
# T37c takes T37's route, drawn before the row-end straps reached the rows in
# the SRAMs' halos; the straps' new ends on M5 lie in those halos, and the
# detailed router works around them as around the SRAMs' M7 straps.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Remove the grid and its pins
set removed 0
foreach net_name {VDD VSS VDDA VSSA} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "regrid: no net $net_name"
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
        incr removed
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
if {$removed == 0} {
    error "regrid: the input has no supply grid"
}

# Remove the M7 blockages that follow the straps
set m7 [$tech findLayer M7]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {flurries_slice cluster_pll}} {
        lappend boxes [$inst getBBox]
    }
}
set unblocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    foreach inst_box $boxes {
        if {[$box xMin] >= [$inst_box xMin] && [$box xMax] <= [$inst_box xMax] &&
            [$box yMin] >= [$inst_box yMin] && [$box yMax] <= [$inst_box yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr unblocked
            break
        }
    }
}
puts "regrid: $removed supply wires and $unblocked M7 blockages removed"

# Draw the grid and block M7 over the slices again
source flow/top/grid.tcl
source $::env(FASTROUTE_TCL)
