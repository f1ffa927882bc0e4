# Hand-off manifest of one level

set repository [file normalize [file dirname [info script]]/../..]
foreach name {HANDOFF_LEVEL HANDOFF_DIR HANDOFF_WORK HANDOFF_RESULTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "manifest: FAIL, $name is not set"
        exit 1
    }
}
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_DIR)
set results $::env(HANDOFF_RESULTS)
set design flurries_$level
set source_db $results/6_final.odb

set channel [open $::env(HANDOFF_WORK)/facts.txt]
set facts [read $channel]
close $channel

# Name the commit, dirty when the tree has changes
set commit [exec git -C $repository rev-parse HEAD]
if {[exec git -C $repository status --porcelain] ne ""} {
    append commit " dirty"
}

# Describe each view
set supplies "supply pins [join [dict get $facts supplies] {, }]"
set keepouts {}
foreach keepout [dict get $facts keepouts] {
    lassign $keepout box layers
    lappend keepouts "PLL keep-out [join $box { }] um as blockage on [join $layers { }]"
}
set rows {}
if {$level eq "top"} {
    set layout "the flow's layout with the partitions' layouts merged; SRAM and PLL cells are empty,\
        because the kit and the PLL have no layout for them"
} else {
    set layout "the flow's layout; SRAM cells are empty, because the kit has no layout for them"
}
lappend rows [list $design.gds GDS "" "ORFS do-gds, copied" $results/6_final.gds $layout]
lappend rows [list $design.lef "LEF abstract" "" \
    "scripts/handoff/views.tcl (write_abstract_lef -bloat_occupied_layers)" $source_db \
    [join [concat [list "every layer in use blocked over the whole die" $supplies] $keepouts] {; }]]
lappend rows [list $design.v netlist "" "scripts/handoff/views.tcl (write_verilog -remove_cells)" $source_db \
    "[expr {[dict get $facts instances] - [dict get $facts physical_only]}] instances, without fill, tap and decap cells"]
lappend rows [list ${design}_physical.v "netlist with physical cells" "" "scripts/handoff/views.tcl (write_verilog)" \
    $source_db "[dict get $facts instances] instances, [dict get $facts physical_only] of them fill, tap and decap cells"]

foreach corner {slow typical fast} tag {SS TT FF} {
    if {$level eq "top"} {
        lappend rows [list ${design}_$corner.lib Liberty $tag "scripts/handoff/timing_model.tcl (write_timing_model)" \
            "$source_db, $results/6_final.spef, the partitions' hand-off Liberty at $tag" \
            "functional mode with scan_en free and the extracted parasitics, one corner a session"]
    } else {
        lappend rows [list ${design}_$corner.lib Liberty $tag "flow/common/views.tcl (write_timing_model), copied" \
            build/flow/$level/views/${design}_$corner.lib \
            "functional mode with scan_en free and the extracted parasitics, one corner a session"]
    }
}
foreach corner {slow typical fast} tag {SS TT FF} {
    lappend rows [list ${design}_$corner.spef SPEF $tag \
        "flow/common/finish.tcl (extract_parasitics with the kit's rcx_patterns.rules), copied" $results/6_final.spef \
        "the kit has one RC rule set, so the three corner files hold the same extraction"]
}
foreach mode {func capture shift} {
    lappend rows [list ${design}_$mode.sdc SDC $mode "scripts/handoff/constraints.tcl (write_sdc)" \
        "constraints/$design.sdc, $source_db, $results/6_final.spef" \
        "SIGNOFF_MODE=$mode resolved on the routed layout at SS with clocks propagated; port delays refer to the register nearest the mean clock arrival"]
}

# Write the table
proc field {text} {
    if {[regexp {[,"\n]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

set manifest $views/MANIFEST.csv
set channel [open $manifest.part w]
puts $channel [join {file view corner_or_mode generator input source_database commit sha256 note} ,]
foreach row $rows {
    lassign $row file view corner generator input note
    if {![file readable $views/$file]} {
        close $channel
        file delete $manifest.part
        puts "manifest: FAIL, $views/$file is missing"
        exit 1
    }
    set sha256 [lindex [exec sha256sum $views/$file] 0]
    puts $channel [join [lmap text [list $file $view $corner $generator $input $source_db $commit $sha256 $note] {field $text}] ,]
}
close $channel
file rename -force $manifest.part $manifest
puts "manifest: wrote $manifest, [llength $rows] views of $design at commit $commit"
