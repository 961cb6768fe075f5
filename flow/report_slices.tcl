source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set layout [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "$build/6_scan_stitch.odb"}]
read_db $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DISTANCE FROM THE ASSIGNED SITES
set stream [open $build/4_slices.sites]
set count 0
set missing 0
set over 0
set worst 0.0
set sum 0.0
set worst_name ""
set by_lane [dict create]
while {[gets $stream line] >= 0} {
    lassign $line name x y
    set lane none
    if {[regexp $slice_lane_pattern [string map {\\ ""} $name] -> path lane]} {
        if {$lane eq "" && ![regexp {\[([0-9]+)\]\.$} $path -> lane]} {
            set lane none
        }
    }
    dict incr by_lane $lane
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "missing [string map {\\ ""} $name]"
        incr missing
        continue
    }
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {hypot($placed_x - $x, $placed_y - $y) / double($dbu)}]
    set sum [expr {$sum + $distance}]
    incr count
    if {$distance > $slice_target} {
        incr over
    }
    if {$distance > $worst} {
        set worst $distance
        set worst_name [string map {\\ ""} $name]
    }
}
close $stream

puts "slice report for $layout"
puts [format "registers        %6d" $count]
foreach lane [lsort [dict keys $by_lane]] {
    puts [format "  lane %-10s %6d" $lane [dict get $by_lane $lane]]
}
puts [format "missing          %6d" $missing]
puts [format "mean distance    %9.3f um" [expr {$count > 0 ? $sum / $count : 0.0}]]
puts [format "worst distance   %9.3f um %s" $worst $worst_name]
puts [format "over %.1f um      %6d" $slice_target $over]

# Every lane of the design must have its registers among the sites.
set uncovered 0
foreach inst [$block getInsts] {
    if {![regexp $slice_lane_pattern [string map {\\ ""} [$inst getName]] -> path lane field]} {
        continue
    }
    if {$lane eq "" && ![regexp {\[([0-9]+)\]\.$} $path -> lane]} {
        continue
    }
    if {[lsearch -exact $slice_fields [regsub {_reg$} $field ""]] >= 0 && ![dict exists $by_lane $lane]} {
        puts "lane $lane has no slice sites"
        dict set by_lane $lane 0
        incr uncovered
    }
}
if {$count == 0 || $missing > 0 || $over > 0 || $uncovered > 0} {
    error "slice placement misses its target"
}
