# Partition black-box cleanup

# Drop the parameters that the SystemVerilog reader records on each partition
# instance. The partitions are hardened without overrides, and netlist
# readers take no parameters on a black-box cell.
foreach partition $::env(SYNTH_BLACKBOXES) {
    foreach cell [split [string trim [tee -q -s result.string select -list $::env(DESIGN_NAME)/t:$partition]] "\n"] {
        set text [tee -q -s result.string dump $cell]
        foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $text] {
            puts "synth_blackboxes: unset $name on $cell"
            setparam -unset $name $cell
        }
    }
}

# Keep every hub and pair bank register
#
# The north and south pair banks register the same fill, bound and command
# nets, and merging equal registers would leave one bank driving all four
# slices. Marked keep, each bank holds its own copy for its two slices. The
# reader names each instance's module after it (flurries_top_hub$...,
# flurries_top_hub_pair$...), so the pattern takes both modules. The count is
# of register cells, each a whole word.
setattr -set keep 1 {flurries_top_hub*/t:$*dff*}
puts "synth_blackboxes: [llength [split [string trim [tee -q -s result.string select -list {flurries_top_hub*/a:keep}]] "\n"]] hub and pair bank registers kept"
