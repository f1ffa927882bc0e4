# Partition masters as class CORE
#
# The global router takes the top routing layer as blocked over a BLOCK
# instance whose abstract blocks the layer below it. While the routing grid
# is built, the masters that ROUTE_OVER_BLOCKS names are given class CORE,
# so that only their blockage boxes count. The script runs in the caller's
# scope and the masters get their class back after it.
proc with_blocks_as_core {script} {
    set block_masters {}
    if {[info exists ::env(ROUTE_OVER_BLOCKS)]} {
        foreach name $::env(ROUTE_OVER_BLOCKS) {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                error "with_blocks_as_core: master $name not found"
            }
            lappend block_masters $master [$master getType]
            $master setType CORE
        }
    }
    set status [catch {uplevel 1 $script} result options]
    foreach {master type} $block_masters {
        $master setType $type
    }
    return -options $options $result
}
