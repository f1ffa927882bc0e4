# Netlist read-back

set script read_netlist
source [file dirname [info script]]/kit.tcl
set level [required $script READ_LEVEL]
set work [required $script READ_WORK]
set netlist [readable $script [required $script READ_NETLIST]]
set kind [required $script READ_KIND]
if {$kind ni {logical physical}} {
    fail $script "READ_KIND must be logical or physical, not '$kind'"
}
set design flurries_$level
set facts [read_facts $script $work/facts.txt]

# Read the kit and the partitions' abstracts
foreach lef [kit_lefs $script] {
    read_lef $lef
}
if {[info exists ::env(READ_PARTITION_LEFS)]} {
    foreach lef $::env(READ_PARTITION_LEFS) {
        read_lef [readable $script $lef]
    }
}

# Link the netlist
puts "$script: reading $netlist"
if {[catch {read_verilog $netlist; link_design $design} message]} {
    fail $script "cannot link $netlist: $message"
}
set block [ord::get_db_block]

# Count its cells and ports against the database
set instances [llength [$block getInsts]]
set physical 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
        incr physical
    }
}
set ports [llength [$block getBTerms]]
puts "$script: $kind netlist, $instances instances, $physical of them fill, tap and decap cells, $ports ports"

# The logical netlist leaves the fill, tap and decap cells out
if {$kind eq "physical"} {
    set expected_physical [dict get $facts physical_only]
} else {
    set expected_physical 0
}
set expected [expr {[dict get $facts instances] - [dict get $facts physical_only] + $expected_physical}]
if {$physical != $expected_physical} {
    fail $script "$physical fill, tap and decap cells in the $kind netlist, $expected_physical expected"
}
if {$instances != $expected} {
    fail $script "$instances instances in the $kind netlist, the database gives $expected"
}
if {$ports != [dict get $facts ports]} {
    fail $script "$ports ports, the database has [dict get $facts ports] signal pins"
}
puts "$script: PASS, $netlist"
