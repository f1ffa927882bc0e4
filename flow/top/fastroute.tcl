# Top global route layers

source $::env(PLATFORM_DIR)/fastroute.tcl

# Give M7 most of its tracks
#
# Over the partitions M7 carries only straight north-south wires and no
# pins, so the quarter of its tracks that the platform keeps for pin access
# was capacity lost where the nets of slices 1 and 3 cross the re-rank.
set_global_routing_layer_adjustment M7 0.1
