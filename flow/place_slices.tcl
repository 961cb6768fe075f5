source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] trace.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build/3_scan_swap.odb
read_constraints $sdc_file $build/4_slices.sdc.log

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LANE ARRAY
set spec0 [find_macro spec 0]
set spec1 [find_macro spec 1]
set west [expr {min([[$spec0 getBBox] xMax], [[$spec1 getBBox] xMax])}]
set east [expr {max([[$spec0 getBBox] xMin], [[$spec1 getBBox] xMin])}]
set array_x0 [expr {$west + round($macro_halo * $dbu)}]
set array_x1 [expr {$east - round($macro_halo * $dbu)}]

proc pin_y {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach pin {rd_out[0] rd_out[127] wd_in[0] wd_in[127]} {
    if {[pin_y $spec0 $pin] != [pin_y $spec1 $pin]} {
        error "S0 and S1 disagree on the height of $pin"
    }
}

# COLUMNS
# Real and imaginary parts of one quantity share columns, one half of the lane's rows each.
set column_of [dict create]
set next_column [dict create]
foreach {field band layout group} $slice_fields {
    set key [regsub {_(re|im)$} $field ""]
    set parts [expr {$layout eq "packed" ? {main} : {low main high}}]
    foreach part $parts {
        if {![dict exists $column_of $key,$part]} {
            set index [expr {[dict exists $next_column $group] ? [dict get $next_column $group] : 0}]
            dict set column_of $key,$part $index
            dict set next_column $group [expr {$index + 1}]
        }
        dict set column_of $field,$part [dict get $column_of $key,$part]
    }
}

# ROWS
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Occupied stretches of each row, from taps and the registers already placed.
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_x {y x width} {
    upvar taken taken site_width site_width
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            set clear 1
            foreach span $spans {
                if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    error "no free site near $x at $y"
}

# REGISTERS
set sites [open $build/4_slices.sites w]
set placed [dict create]
set skipped 0
foreach inst [$block getInsts] {
    if {![regexp $slice_lane_pattern [string map {\\ ""} [$inst getName]] -> path lane field bit]} {
        continue
    }
    set field [regsub {_reg$} $field ""]
    set entry [lsearch -exact $slice_fields $field]
    if {$entry < 0 || ![is_flop $inst]} {
        continue
    }
    lassign [lrange $slice_fields $entry [expr {$entry + 3}]] field band layout group

    # Lanes of a generate loop carry their index in the path; the calibration-only lane has none.
    if {$lane eq "" && ![regexp {\[([0-9]+)\]\.$} $path -> lane]} {
        set lane none
    }
    if {$lane eq "none" || $lane >= $slice_lanes} {
        incr skipped
        continue
    }

    # The calibration lane has no spectrum pins of its own. It repeats the rows of lane 0 in a band under
    # the lane array, beside the gather window that feeds it and takes its sums.
    set pin_lane [expr {$lane == $calibration_lane ? 0 : $lane}]
    set part main
    set pin [expr {32 * $pin_lane + $bit}]
    if {$layout ne "packed"} {
        set result [expr {$bit - $slice_offset}]
        set half [expr {32 * $pin_lane + ($layout eq "imag" ? 16 : 0)}]
        if {$result < 0} {
            set part low
            set pin [expr {$half + $bit}]
        } elseif {$result > 15} {
            set part high
            set pin [expr {$half + $bit - 24}]
        } else {
            set pin [expr {$half + $result}]
        }
    }
    set y [pin_y $spec0 [expr {$band eq "read" ? "rd_out\[$pin\]" : "wd_in\[$pin\]"}]]
    if {$lane == $calibration_lane} {
        set y [expr {$y - round($calibration_drop * $dbu)}]
    }

    set column [dict get $column_of $field,$part]
    set share [dict get $slice_groups $group]
    set x [expr {$array_x0 + round($share * ($array_x1 - $array_x0) + $column * $slice_pitch * $dbu)}]

    set row_y [expr {[[$block getCoreArea] yMin] + (($y - [[$block getCoreArea] yMin]) / $row_height) * $row_height}]
    set row ""
    foreach candidate [expr {[dict exists $rows_at $row_y] ? [dict get $rows_at $row_y] : {}}] {
        set box [$candidate getBBox]
        if {[$box xMin] <= $x && $x < [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "no row under [$inst getName] at [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]"
    }
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + round(($x - $origin) / double($site_width)) * $site_width}]
    set width [[$inst getMaster] getWidth]
    set x [free_x $row_y $x $width]

    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $x [expr {$x + $width}]]
    dict incr placed $lane,$field
    puts $sites [list [$inst getName] $x $row_y]
}
close $sites

# SUMMARY
set total 0
foreach {field band layout group} $slice_fields {
    set counts {}
    for {set lane 0} {$lane < $slice_lanes} {incr lane} {
        set count [expr {[dict exists $placed $lane,$field] ? [dict get $placed $lane,$field] : 0}]
        lappend counts $count
        incr total $count
    }
    puts [format "slices %-18s %s" $field $counts]
}
puts "placed $total slice registers, left $skipped to the placer"
if {$total == 0} {
    error "no lane register matches the slice pattern"
}

check_constraints $build/4_slices.setup.rpt
write_db $build/4_slices.odb
