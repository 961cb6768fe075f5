source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build/6_scan_stitch.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/cobija_bf.png"}]
read_def $layout

# VIEW
# Supply nets would hide the cells and wires under them, so they are left out.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
