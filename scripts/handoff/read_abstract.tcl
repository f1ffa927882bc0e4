# Abstract read-back

set script read_abstract
source [file dirname [info script]]/kit.tcl
set level [required $script READ_LEVEL]
set views [required $script READ_DIR]
set work [required $script READ_WORK]
set design flurries_$level
set facts [read_facts $script $work/facts.txt]

# Read the kit, then the abstract
foreach lef [kit_lefs $script] {
    read_lef $lef
}
set lef_file [readable $script $views/$design.lef]
if {[catch {read_lef $lef_file} message]} {
    fail $script "cannot read $lef_file: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail $script "$lef_file holds no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Compare class and size with the database
lassign [dict get $facts die] die_west die_south die_east die_north
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
if {[$master getType] ne "BLOCK"} {
    fail $script "$design is of class [$master getType], not BLOCK"
}
if {abs($width - ($die_east - $die_west)) > 0.001 || abs($height - ($die_north - $die_south)) > 0.001} {
    fail $script "$design is $width x $height um, the die is [expr {$die_east - $die_west}] x [expr {$die_north - $die_south}] um"
}
puts [format "%s: %s is a block of %.3f x %.3f um" $script $design $width $height]

# Compare the pins with the database
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {[llength [$mterm getMPins]] == 0} {
            fail $script "supply pin [$mterm getName] has no shape"
        }
        lappend supplies [$mterm getName]
    } else {
        incr signals
    }
}
if {$signals != [dict get $facts ports]} {
    fail $script "$signals signal pins, the database has [dict get $facts ports]"
}
foreach name [dict get $facts supplies] {
    if {$name ni $supplies} {
        fail $script "supply pin $name is missing"
    }
}
puts "$script: $signals signal pins, supply pins $supplies"

# Check that each keep-out is carried as a blockage on its layers
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        dict lappend blocked [$layer getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    }
}
if {[dict size $blocked] == 0} {
    fail $script "$design has no blockage"
}
foreach keepout [dict get $facts keepouts] {
    lassign $keepout box layers
    lassign $box west south east north
    foreach layer $layers {
        set carried 0
        if {[dict exists $blocked $layer]} {
            foreach rect [dict get $blocked $layer] {
                lassign $rect x0 y0 x1 y1
                if {abs($x0 - $west) < 0.001 && abs($y0 - $south) < 0.001 &&
                    abs($x1 - $east) < 0.001 && abs($y1 - $north) < 0.001} {
                    set carried 1
                }
            }
        }
        if {!$carried} {
            fail $script "the keep-out $box is not a blockage rectangle on $layer"
        }
    }
    puts "$script: keep-out $box um carried as blockage on $layers"
}
puts "$script: blockage on [lsort -dictionary [dict keys $blocked]]"

# Place the block in a die of its own
#
# A wrapper module instantiates the block alone, so that it links and is
# placed as chip integration would do it.
set margin 10.0
set wrapper_file $work/${design}_wrapper.v
set channel [open $wrapper_file w]
puts $channel "module ${design}_wrapper ();\n  $design u_block ();\nendmodule"
close $channel
read_verilog $wrapper_file
link_design ${design}_wrapper
set die_box [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set core_box [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set inst [[ord::get_db_block] findInst u_block]
set placed [$inst getBBox]
if {![$inst isPlaced]} {
    fail $script "u_block was not placed"
}
if {abs([microns [$placed getDX]] - $width) > 0.001 || abs([microns [$placed getDY]] - $height) > 0.001} {
    fail $script "u_block covers [microns [$placed getDX]] x [microns [$placed getDY]] um"
}
puts [format "%s: u_block placed at %.3f %.3f in a die of %.3f x %.3f um" $script \
    [microns [$placed xMin]] [microns [$placed yMin]] [lindex $die_box 2] [lindex $die_box 3]]
puts "$script: PASS, $lef_file"
