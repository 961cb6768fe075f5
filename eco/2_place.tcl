source [file join [file dirname [info script]] setup.tcl]
read_stage $eco_build/1_import.odb $eco_build/2_place.sdc.log
set block [ord::get_db_block]

# HOLD THE START CELLS
# Start cells are locked around legalization, so that only the patch's cells move, and get their
# own status back afterwards.
set start [start_cells]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
}

set added [added_cells]
set wanted [dict create]
foreach inst $added {
    dict set wanted $inst [$inst getLocation]
}
detailed_placement -max_displacement {60 20}

foreach entry $held {
    lassign $entry inst status location
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location} {
        error "start cell [$inst getName] moved"
    }
}
check_placement

# DISPLACEMENT
set total 0
set largest 0
foreach inst $added {
    lassign [dict get $wanted $inst] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
    set total [expr {$total + $distance}]
    set largest [expr {max($largest, $distance)}]
}
puts [format "legalized %d cell(s): mean displacement %.2f um, largest %.2f um" [llength $added] \
    [expr {$total / [llength $added]}] $largest]

# TIMING ON PLACEMENT ESTIMATES
estimate_parasitics -placement
report_slacks placed
report_checks -path_delay max -through [get_pins -of_objects [get_cells feco_*]] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $eco_build/2_place.timing.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells feco_*]] -group_path_count 5 \
    -digits 1 >> $eco_build/2_place.timing.rpt
write_db $eco_build/2_place.odb
write_def $eco_build/2_place.def
