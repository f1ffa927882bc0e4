# Kit views for read-back sessions

set repository [file normalize [file dirname [info script]]/../..]
set kit $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

proc fail {script text} {
    puts "$script: FAIL, $text"
    exit 1
}

proc required {script name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail $script "$name is not set"
    }
    return $::env($name)
}

proc readable {script file} {
    if {![file readable $file]} {
        fail $script "cannot read $file"
    }
    return $file
}

# Facts that the writing session took from the final database
proc read_facts {script file} {
    set channel [open [readable $script $file]]
    set facts [read $channel]
    close $channel
    return $facts
}

# Technology, cells of every threshold flavor, SRAMs and the PLL
proc kit_lefs {script} {
    global kit macros repository
    set files [list $kit/lef/asap7_tech_1x_201209.lef]
    foreach flavor {R L SL} {
        lappend files $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macros {
        lappend files $kit/lef/$macro.lef
    }
    lappend files $repository/views/cluster_pll.lef
    return [lmap file $files {readable $script $file}]
}

# Cells of every threshold flavor at one corner, SRAMs and the PLL
#
# The SRAM views are typical only and serve every corner.
proc kit_liberty {script corner} {
    global kit macros repository
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2*.lib*]]
            if {[llength $found] == 0} {
                fail $script "no $group $flavor Liberty at $tag in $kit/lib/NLDM"
            }
            lappend files [lindex $found 0]
        }
    }
    foreach macro $macros {
        lappend files $kit/lib/NLDM/$macro.lib
    }
    lappend files $repository/views/cluster_pll_[string tolower $tag].lib
    return [lmap file $files {readable $script $file}]
}
