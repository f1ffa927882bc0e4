# Power grid stage

set input 2_3_scan.odb
source flow/common/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
#
# M6 straps are the partition's supply pins, which the top reaches from M7.
# Nearly all the current goes into the SRAMs from these pins, so the M5 and
# M6 pitches are half the usual and the M6 set is centred on the core, so
# that no row lies more than half a pitch from a strap at either edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_height [expr {[$core dy] / double([$block getDbUnitsPerMicron])}]
set m6_width 0.288
set m6_pitch 5.4
set m6_count [expr {int(($core_height - $m6_width) / $m6_pitch) + 1}]
set m6_offset [expr {round(100 * ($core_height - ($m6_count - 1) * $m6_pitch - 2 * $m6_width - 0.096) / 2) / 100.0}]
puts [format "pdn: %d M6 strap pairs from %.2f um" $m6_count $m6_offset]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
#
# The SRAM supply pins lie on M4 across the whole macro. Each SRAM draws
# several milliamps, so it gets M5 straps of its own every 1.08 um, which
# give every M4 pin a via to each strap and each M6 strap over it.
#
# The grid has no halo of its own. With the placement halo here, the core's
# M5 straps began above the first row over a query SRAM column, whose VSS
# rail then fed 68 um of cells from its ends and dropped 2.26%.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
puts "pdn: grid built"

write_db $results/2_4_pdn.odb
