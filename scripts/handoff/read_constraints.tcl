# Parasitics and constraints read-back of one mode

set script read_constraints
source [file dirname [info script]]/kit.tcl
set level [required $script READ_LEVEL]
set views [required $script READ_DIR]
set mode [required $script READ_MODE]
set design flurries_$level

# Read the slow corner and the netlist
foreach file [kit_liberty $script slow] {
    read_liberty $file
}
if {[info exists ::env(READ_PARTITION_LIBS)]} {
    foreach file $::env(READ_PARTITION_LIBS) {
        read_liberty [readable $script $file]
    }
}
set netlist [readable $script $views/$design.v]
read_verilog $netlist
link_design $design

# Read every corner's parasitics, the slow one last
foreach corner {typical fast slow} {
    set spef_file [readable $script $views/${design}_$corner.spef]
    if {[catch {read_spef $spef_file} message]} {
        fail $script "cannot read $spef_file: $message"
    }
    puts "$script: read $spef_file"
}

# Read the mode's constraints
set sdc_file [readable $script $views/${design}_$mode.sdc]
if {[catch {read_sdc $sdc_file} message]} {
    fail $script "cannot read $sdc_file: $message"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
    fail $script "$sdc_file defines no clock"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || abs($setup) > 1e6 || ![string is double -strict $hold] || abs($hold) > 1e6} {
    fail $script "$sdc_file constrains no path"
}
puts [format "%s: %s mode, clocks %s, SS setup %.1f ps, hold %.1f ps" $script $mode $clocks $setup $hold]
puts "$script: PASS, $sdc_file with the hand-off netlist and parasitics"
