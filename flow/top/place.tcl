# Top global placement stage

set input 2_4_pdn.odb
source flow/common/open.tcl
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place the hubs and the clock root
source flow/top/fences.tcl
source flow/top/split.tcl

# Place with timing
#
# With the core controller fenced under the crossing SRAMs (71% of its
# fence), the cells there were packed solid and the trial global route
# overflowed by 59,028, almost all of it in the fence. Unfenced at a target
# density of 0.6 the core spreads over the top block and the trial route
# overflows by 16,755, of which 62 in the top block; at 0.7 the top block
# overflowed again (27,113). The placer still diverges below an overflow of
# about 0.2, so it stops at 0.4 and legalization takes the rest.
set density 0.6
set overflow 0.4
puts "place: timing-driven pass, density $density, overflow $overflow"
global_placement -timing_driven -density $density -overflow $overflow

# Buffer long and high-fanout nets
hub_release
split_release
estimate_parasitics -placement
repair_design

# Legalize
#
# Repair buffers on the nets across the re-rank can land over the partition,
# up to 87 um from the nearest row, which is beyond the default search of 500
# sites and 100 rows. The search is opened to the whole die (in um).
detailed_placement -max_displacement {1000 400}

# Repair the nets that legalization stretched
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {1000 400}

# Size up the slow paths
#
# Global placement leaves x1 gates driving fanouts of 10 to 20 on the
# crossings' pointer logic and the fill path, so placed timing is repaired
# here rather than first at the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_passes 400
detailed_placement -max_displacement {1000 400}

check_placement -verbose

# Connect the supplies of the new buffers
global_connect
estimate_parasitics -placement

write_db $results/3_place.odb
source flow/top/report.tcl
