# Liberty read-back of one corner

set script read_liberty
source [file dirname [info script]]/kit.tcl
set level [required $script READ_LEVEL]
set views [required $script READ_DIR]
set corner [required $script READ_CORNER]
if {$corner ni {slow typical fast}} {
    fail $script "READ_CORNER must be slow, typical or fast, not '$corner'"
}
set tag [dict get {slow SS typical TT fast FF} $corner]
set design flurries_$level
set liberty_file [readable $script $views/${design}_$corner.lib]

# Take a partition's own figures
#
# A sign-off run of the same database gives them, setup at SS and hold at
# FF in the functional mode. Without one, the flow's final report gives the
# worst slack over both of its corners.
if {$level ne "top"} {
    set own_source ""
    if {[info exists ::env(READ_SIGNOFF_REPORT)] && [file readable $::env(READ_SIGNOFF_REPORT)]} {
        set signoff_file $::env(READ_SIGNOFF_REPORT)
        set channel [open $signoff_file]
        set text [read $channel]
        close $channel
        set digest [lindex [exec sha256sum [readable $script [required $script READ_DB]]] 0]
        if {[regexp {"[^"]*6_final\.odb":\s*"([0-9a-f]+)"} $text -> signed_digest] && $signed_digest eq $digest &&
            [regexp {"setup_slack_func_SS_ns":\s*(-?[0-9.eE+-]+)} $text -> setup_ns] &&
            [regexp {"hold_slack_func_FF_ns":\s*(-?[0-9.eE+-]+)} $text -> hold_ns]} {
            set own_setup [expr {1000 * $setup_ns}]
            set own_hold [expr {1000 * $hold_ns}]
            set own_source "the sign-off run $signoff_file"
        } else {
            puts "$script: $signoff_file is not of this database, so the flow's report serves"
        }
    }
    if {$own_source eq ""} {
        set report_file [readable $script [required $script READ_REPORT]]
        set channel [open $report_file]
        set report [read $channel]
        close $channel
        if {![regexp {worst slack max\s+(-?[0-9.]+)} $report -> own_setup] ||
            ![regexp {worst slack min\s+(-?[0-9.]+)} $report -> own_hold]} {
            fail $script "no worst slack in $report_file"
        }
        set own_source "the flow's report $report_file"
    }
}

# Read the kit, then the model
foreach file [kit_liberty $script $corner] {
    read_liberty $file
}
if {[catch {read_liberty $liberty_file} message]} {
    fail $script "cannot read $liberty_file: $message"
}
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {[llength $cell] != 1} {
    fail $script "$liberty_file holds no cell $design in library ${design}_$corner"
}
puts "$script: $liberty_file gives $design with [llength [get_lib_pins -of_objects $cell]] pins"

# Time the model at its ports
#
# A partition is timed in the top's netlist with the top's own constraints.
# The top is timed alone in a wrapper, with the specification's fabric
# clock and 400 ps on every north-edge port. The clock pins are left out.
if {$level ne "top"} {
    if {[info exists ::env(READ_OTHER_LIBERTY)]} {
        foreach file $::env(READ_OTHER_LIBERTY) {
            read_liberty [readable $script $file]
        }
    }
    set netlist [readable $script [required $script READ_TOP_NETLIST]]
    puts "$script: reading $netlist"
    read_verilog $netlist
    link_design flurries_top
    set instances [get_cells -quiet -filter "ref_name == $design" *]
    if {[llength $instances] == 0} {
        fail $script "the top netlist holds no $design"
    }
    foreach instance $instances {
        if {[get_name [get_lib_cells -of_objects $instance]] ne $design} {
            fail $script "[get_full_name $instance] is not linked to the model"
        }
    }

    set ::SIGNOFF_MODE func
    set ::env(SIGNOFF_MODE) func
    set estimate ""
    if {[info exists ::env(READ_TOP_SPEF)] && $::env(READ_TOP_SPEF) ne ""} {
        read_spef [readable $script $::env(READ_TOP_SPEF)]
        set ::clock_tree_built 1
        source $repository/constraints/flurries_top.sdc
        set_propagated_clock [all_clocks]
    } else {
        set estimate " (estimate: synthesized top, no wires, ideal clocks)"
        source $repository/constraints/flurries_top.sdc
    }
} else {
    set netlist [readable $script $views/$design.v]
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set names {}
    set declarations {}
    set connections {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend names $name
            lappend declarations "  $direction $range$name;"
            lappend connections ".$name\($name\)"
        }
    }
    if {[llength $connections] == 0} {
        fail $script "no port declarations in $netlist"
    }
    set wrapper_file [required $script READ_WORK]/${design}_wrapper_$corner.v
    set channel [open $wrapper_file w]
    puts $channel "module ${design}_wrapper ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $design u_top ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper_file
    link_design ${design}_wrapper
    puts "$script: [llength $connections] ports of $design in $wrapper_file"

    create_clock -name clk_fabric -period 1000 [get_ports clk_fabric]
    create_clock -name clk_ref -period 10000 [get_ports clk_ref]
    set north_inputs [get_ports -quiet -regexp {(s_axis|m_axis|m_axi)_.*} -filter "direction == input"]
    set north_outputs [get_ports -quiet -regexp {(s_axis|m_axis|m_axi)_.*} -filter "direction == output"]
    set_input_delay -clock clk_fabric 400 $north_inputs
    set_output_delay -clock clk_fabric 400 $north_outputs
    set estimate ""
    set instances [get_cells u_top]
}

# Gather the data pins of each instance
set groups {}
foreach instance $instances {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $instance] {
        if {[string match clk* [get_property $pin lib_pin_name]]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    dict set groups [get_full_name $instance] [list $inputs $outputs]
}

# Worst slack of the paths that end at the inputs or pass the outputs
proc worst_slack_at {inputs outputs delay} {
    set worst ""
    foreach option {-to -through} pins [list $inputs $outputs] {
        if {[llength $pins] == 0} continue
        foreach path [find_timing_paths $option $pins -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Report the worst slack at the ports
proc picoseconds {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format "%.1f ps" $value]
}

set worst_setup ""
set worst_hold ""
dict for {name pins} $groups {
    lassign $pins inputs outputs
    set setup [worst_slack_at $inputs $outputs max]
    set hold [worst_slack_at $inputs $outputs min]
    puts "$script: $tag $name setup [picoseconds $setup], hold [picoseconds $hold]"
    if {$setup ne "" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
        set worst_setup [list $setup $name]
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
        set worst_hold [list $hold $name]
    }
}
if {$worst_setup eq "" || $worst_hold eq ""} {
    fail $script "the model times no setup or no hold path at the ports of $design"
}

# Compare a partition with its own figures
lassign $worst_setup setup setup_name
lassign $worst_hold hold hold_name
puts [format "%s: %s worst at the ports of %s: setup %.1f ps at %s, hold %.1f ps at %s%s" \
    $script $tag $design $setup $setup_name $hold $hold_name $estimate]
if {$level ne "top" && $corner eq "slow"} {
    puts [format "%s: SS setup %.1f ps at the ports, %.1f ps in %s, difference %+.1f ps" \
        $script $setup $own_setup $own_source [expr {$setup - $own_setup}]]
} elseif {$level ne "top" && $corner eq "fast"} {
    puts [format "%s: FF hold %.1f ps at the ports, %.1f ps in %s, difference %+.1f ps" \
        $script $hold $own_hold $own_source [expr {$hold - $own_hold}]]
}
puts "$script: PASS, $liberty_file"
