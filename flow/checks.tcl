# CONSTRAINTS
# read_sdc only warns on a name that matches nothing, so its messages are kept and searched.
proc read_constraints {sdc_file log_file} {
    log_begin $log_file
    read_sdc $sdc_file
    log_end
    set stream [open $log_file]
    set unmatched [regexp -all -line {^.*(not found|matches nothing|no .* match).*$} [read $stream]]
    close $stream
    if {$unmatched > 0} {
        error "$unmatched constraint(s) in $sdc_file match nothing, see $log_file"
    }
}

proc check_constraints {report_file} {
    check_setup -verbose > $report_file
    set stream [open $report_file]
    set warnings [regexp -all -line {^Warning: .*$} [read $stream]]
    close $stream
    if {$warnings > 0} {
        error "check_setup found $warnings kind(s) of gap, see $report_file"
    }
}

# MACROS
# The north-east notch of the L die as {x0 y0 x1 y1} in database units, or empty for a box.
proc die_notch {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            return [list $x $y [$die xMax] [$die yMax]]
        }
    }
    return ""
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    set notch [die_notch]
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            puts "macro [$inst getName] is not fixed"
            incr faults
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            puts "macro [$inst getName] is off the manufacturing grid"
            incr faults
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "macro [$inst getName] leaves the die"
            incr faults
        }
        if {$notch ne "" && [$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]
            && [$box xMin] < [lindex $notch 2] && [$box yMin] < [lindex $notch 3]} {
            puts "macro [$inst getName] stands in the notch"
            incr faults
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        error "$faults macro fault(s)"
    }
    return [llength $macros]
}

# SUPPLIES
# Every cell's supply pins on their nets, and each supply net one connected grid; before the
# cells are legal, only the grid and the macros are traced.
proc check_supplies {legal} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr loose
            }
        }
    }
    if {$loose > 0} {
        error "$loose supply pin(s) on no net"
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

# TAPS
# Every row piece needs a tap within the kit's distance of each of its sites, counting its own taps only.
proc check_taps {tap_master limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set worst 0
    set faults 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set centres {}
        if {[dict exists $taps [$box yMin]]} {
            foreach x [dict get $taps [$box yMin]] {
                if {$x >= [$box xMin] && $x <= [$box xMax]} {
                    lappend centres $x
                }
            }
        }
        if {[llength $centres] == 0} {
            puts "row [$row getName] has no tap"
            incr faults
            continue
        }
        set centres [lsort -integer $centres]
        set reach [expr {max([lindex $centres 0] - [$box xMin], [$box xMax] - [lindex $centres end])}]
        foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
            set reach [expr {max($reach, ($right - $left) / 2)}]
        }
        set worst [expr {max($worst, $reach)}]
        if {$reach > $limit * $dbu} {
            puts "row [$row getName] reaches [expr {$reach / double($dbu)}] um from a tap"
            incr faults
        }
    }
    puts [format "taps: worst distance %.3f um over %d rows" [expr {$worst / double($dbu)}] [llength [$block getRows]]]
    if {$faults > 0} {
        error "$faults row(s) beyond the tap distance"
    }
}

# SLVT SHARE
# The limit binds after repair, which is where SLVT cells come from: each stage that repairs reads the share of
# the standard cells (taps, decaps and fillers aside) and stops the run above the limit.
proc slvt_share {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    if {$total == 0} {
        error "slvt_share: no standard cells in the block"
    }
    return [list [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts SL] $total]
}

proc check_slvt_share {stage limit} {
    lassign [slvt_share] share slvt total
    puts [format "%s: SLVT %.1f%% of %d cells (%d), limit %g%%" $stage $share $total $slvt $limit]
    if {$share > $limit} {
        error [format "%s leaves SLVT at %.1f%% of the cells, above the limit of %g%%" $stage $share $limit]
    }
}
