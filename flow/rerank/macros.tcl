# Re-rank SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]

# Keep SRAMs a little more than a halo apart, because place_macro snaps each
# one to the track grid.
set spacing [expr {$::env(MACRO_HALO) + 0.05}]

# Find the SRAMs by master and name
set banks {}
set lists {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d)\\?\]} $name -> bank]} {
        dict set banks $bank $inst
    } elseif {$master eq "fakeram_256x64"} {
        lappend lists $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macros: no place for $name ($master)"
    }
}
if {[dict size $banks] != 4 || [llength $lists] != 1} {
    error "macros: expected 4 query SRAMs and 1 list SRAM, found [dict size $banks] and [llength $lists]"
}

# Query SRAMs facing the spine
#
# Banks 0 and 1 stand in the west column, mirrored so that their pins face
# east, and banks 2 and 3 in the east column, pins west. The datapath spine
# between them reads all four in the same cycle.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set east_column [expr {$core_east - $bank_width}]
foreach bank {0 1 2 3} {
    set row [expr {$bank % 2}]
    set south [expr {$core_south + $row * ($bank_height + $spacing)}]
    if {$bank < 2} {
        set location [list $core_west $south]
        set orientation MY
    } else {
        set location [list $east_column $south]
        set orientation R0
    }
    place_macro -macro_name [[dict get $banks $bank] getName] -location $location -orientation $orientation
}

# List SRAM at the north end of the spine
#
# The bank columns take the full height, so the list SRAM stands in the
# spine against the east column, pins west, under the bound and result ports.
# It stands 25.92 um (96 rows) below the core edge. Against the edge the
# ports' nets had only M5 and M6 over it and global route overflowed, and
# at 8.64 um the detailed router did not settle in the gap, where up to 52
# ports on 5 um of edge turn west.
set list_master [[lindex $lists 0] getMaster]
set list_width [expr {[$list_master getWidth] / double($dbu)}]
set list_height [expr {[$list_master getHeight] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set list_west [expr {$east_column - $spacing - $list_width}]
set list_south [expr {$core_north - $list_height - 25.92}]
place_macro -macro_name [[lindex $lists 0] getName] -location [list $list_west $list_south] -orientation R0
puts [format "macros: 5 SRAMs placed, spine %.2f um, %.2f um beside the list SRAM, %.2f um over it" \
    [expr {$east_column - $core_west - $bank_width}] [expr {$list_west - $core_west - $bank_width}] \
    [expr {$core_north - $list_south - $list_height}]]
