# Top global placement stage

set input 2_4_pdn.odb
source flow/common/open.tcl
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fence the core and the hubs
source flow/top/fences.tcl

# Place with timing
#
# After the SRAM halos, the ring and the cut rows, the cells fill about 56%
# of the rows the top has. Between an overflow of 0.15 and 0.22 the placer
# diverged in every setting tried (routability on or off, density 0.65 to
# 0.85, phi coefficient 1.0). With the core fenced the cells outside the fence
# diverged after an overflow of 0.40, so the placer stops there and
# legalization takes the rest.
set density [expr {[info exists ::env(TOP_PLACE_DENSITY)] ? $::env(TOP_PLACE_DENSITY) : 0.85}]
set overflow [expr {[info exists ::env(TOP_PLACE_OVERFLOW)] ? $::env(TOP_PLACE_OVERFLOW) : 0.4}]
puts "place: timing-driven pass, density $density, overflow $overflow"
global_placement -timing_driven -density $density -overflow $overflow

# Buffer long and high-fanout nets
hub_release
estimate_parasitics -placement
repair_design

# Legalize
#
# Repair buffers on the nets across the re-rank can land over the partition,
# up to 87 um from the nearest row, which is beyond the default search of 500
# sites and 100 rows. The search is opened to the whole die (in um).
fence_adopt
detailed_placement -max_displacement {1000 400}

# Repair the nets that legalization stretched
estimate_parasitics -placement
repair_design
fence_adopt
detailed_placement -max_displacement {1000 400}

# Size up the slow paths
#
# Global placement leaves x1 gates driving fanouts of 10 to 20 on the
# crossings' pointer logic and the fill path, so placed timing is repaired
# here rather than first at the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_passes 400
fence_adopt
detailed_placement -max_displacement {1000 400}

# Drop the fences, because check_placement stops on a range error with them
fence_release
check_placement -verbose

# Connect the supplies of the new buffers
global_connect
estimate_parasitics -placement

write_db $results/3_place.odb
source flow/top/report.tcl
