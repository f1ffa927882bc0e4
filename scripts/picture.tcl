# Layout picture

if {![info exists ::env(PICTURE_DB)] || ![file readable $::env(PICTURE_DB)]} {
    puts "picture: FAIL, cannot read PICTURE_DB"
    exit 1
}
read_db $::env(PICTURE_DB)

# Draw the cells and signal wires, not the supply mesh
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    puts "picture: FAIL, no picture written"
    exit 1
}
puts "picture: $::env(PICTURE_DB) drawn in $::env(PICTURE_PNG)"
