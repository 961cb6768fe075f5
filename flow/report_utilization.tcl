source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set layout [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : "$build/4_slices.odb"}]
read_db $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

# AREAS
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $tap_master} {
        set taps [expr {$taps + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}

# L CORE
# The core box less the notch, which the core keeps a margin from.
set die [$block getDieArea]
set core [$block getCoreArea]
set notch [die_notch]
set cut_x [expr {[lindex $notch 0] - round($core_margin * $dbu)}]
set cut_y [expr {[lindex $notch 1] - round($core_margin * $dbu)}]
set core_area [expr {([$core dx] * double([$core dy]) - ([$core xMax] - $cut_x) * double([$core yMax] - $cut_y)) / $um2}]

puts "utilization report for $layout"
puts [format "die box          %9.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "core box         %9.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "notch            %9.3f x %.3f um" [expr {([$die xMax] - [lindex $notch 0]) / double($dbu)}] \
    [expr {([$die yMax] - [lindex $notch 1]) / double($dbu)}]]
puts [format "L core area      %9.1f um2" $core_area]
puts [format "cells            %9.1f um2" $cells]
puts [format "taps             %9.1f um2" $taps]
puts [format "macros           %9.1f um2" $macros]
puts [format "utilization      %9.2f %%" [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
