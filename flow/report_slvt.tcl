source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads

foreach name {SLVT_DB SLVT_SPEF SLVT_REPORT RECOVER_GUARD RECOVER_HOLD_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "report_slvt: $name is not set"
    }
}
set layout $::env(SLVT_DB)
set spef $::env(SLVT_SPEF)
set report $::env(SLVT_REPORT)
set guard $::env(RECOVER_GUARD)
set hold_margin $::env(RECOVER_HOLD_MARGIN)
set logs [file rootname $report]
file delete $report

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set slow_libs $liberty_files
set fast_libs [lmap lib $liberty_files {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
    read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
lassign [slvt_share] block_share block_slvt block_cells

# PARASITICS
# The parasitics go in ahead of the constraints, as at sign-off, because the SDC takes the reference of its port
# budgets from the clock arrivals. A driver with no parasitics at all drives a net without wires (an output with
# no load, a loose input), but a net that the SPEF names and the database lacks, or a driver annotated in part,
# means that the two come from different layouts.
log_begin $logs.spef.log
read_spef -name extracted $spef
foreach mode {func shift} {
    set_mode ${mode}_slow
    define_scene ${mode}_slow -mode ${mode}_slow -liberty $slow_libs -spef extracted
}
report_parasitic_annotation
log_end
set stream [open $logs.spef.log]
set spef_log [read $stream]
close $stream
if {![regexp {Found ([0-9]+) unannotated drivers} $spef_log -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $spef_log -> partial]} {
    error "report_slvt: no parasitic annotation counts in $logs.spef.log"
}
if {[regexp {STA-1650} $spef_log]} {
    error "report_slvt: $spef names nets that $layout lacks, see $logs.spef.log"
}
if {$partial > 0} {
    error "report_slvt: $partial driver(s) of $layout have parasitics in part only, see $logs.spef.log"
}

# CONSTRAINTS
# Each mode at SS is a mode of the timer with its own reference for the port budgets, as at sign-off,
# so that the pin slacks below are the worse of the two modes at SS.
proc read_mode {mode corner} {
    set_mode ${mode}_$corner
    read_constraints constraints/${::design}_$mode.sdc $::logs.${mode}_$corner.sdc.log
    set_propagated_clock [all_clocks]
}
foreach mode {func shift} {
    read_mode $mode slow
}
if {[info exists ::env(PNR_TIMING)] && $::env(PNR_TIMING) ne ""} {
    source $::env(PNR_TIMING)
}
foreach mode {func shift} {
    if {[catch {worst_slack -max -scene ${mode}_slow} wns_$mode]} {
        error "report_slvt: timing update failed: [set wns_$mode]"
    }
}

# UNITS
# A unit is a top-level instance, and u_bf_core is taken apart into its own instances.
proc unit_of_name {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[llength $parts] < 2} {
        return ""
    }
    if {[lindex $parts 0] eq "u_bf_core" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

proc endpoint_unit {pin} {
    if {[get_property $pin is_port]} {
        return "output ports"
    }
    set inst [get_property $pin instance]
    set unit [unit_of_name [get_full_name $inst]]
    if {$unit ne ""} {
        return $unit
    }
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        return [get_full_name $inst]
    }
    return "top level"
}

# An untimed pin reads INF, so it comes back as an empty slack.
proc pin_slack {pin {side max}} {
    if {[catch {get_property $pin slack_$side} slack]} {
        error "report_slvt: no slack for [get_full_name $pin]: $slack"
    }
    if {$slack eq "INF" || ([string is double -strict $slack] && $slack > 1e20)} {
        return ""
    }
    if {![string is double -strict $slack]} {
        error "report_slvt: slack of [get_full_name $pin] reads '$slack'"
    }
    return $slack
}

proc slack_bin {slack} {
    if {$slack eq ""} {
        return untimed
    }
    foreach {bound bin} {0 "< 0" 25 "0-25" 50 "25-50" 100 "50-100"} {
        if {$slack < $bound} {
            return $bin
        }
    }
    return ">= 100"
}
set bins {"< 0" "0-25" "25-50" "50-100" ">= 100" untimed}

# CELLS
# A generated name takes the unit of the endpoint of the worst setup path through its output. The path slack
# must match the pin's, which is what the bins read, so that a failed query cannot pass unseen.
set counts [dict create]
set by_name 0
set by_path 0
set on_clock 0
set untimed 0
set slvt_cells 0
set timed_slvt 0
set roomy {}
set roomy_slack 100
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        continue
    }
    set name [get_full_name $cell]
    set unit [unit_of_name $name]
    set named [expr {$unit ne ""}]
    set slack ""
    set path_slack ""
    set endpoint ""
    set clock_pin 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set this [pin_slack $pin]
        if {$this ne "" && ($slack eq "" || $this < $slack)} {
            set slack $this
        }
        if {$named} {
            continue
        }
        set clock_pin [expr {$clock_pin || [llength [get_property $pin clocks]] > 0}]
        if {[catch {find_timing_paths -through $pin -path_delay max -group_path_count 1} paths]} {
            error "report_slvt: path query through [get_full_name $pin] failed: $paths"
        }
        set worst ""
        foreach path $paths {
            set value [get_property $path slack]
            if {$worst eq "" || $value < $worst} {
                set worst $value
                set worst_end [get_property $path endpoint]
            }
        }
        if {$worst eq ""} {
            continue
        }
        if {$this eq "" || abs($worst - $this) > 0.01} {
            error "report_slvt: [get_full_name $pin] has a path of slack $worst but a pin slack of '$this'"
        }
        if {$path_slack eq "" || $worst < $path_slack} {
            set path_slack $worst
            set endpoint $worst_end
        }
    }
    if {$named} {
        incr by_name
    } elseif {$endpoint ne ""} {
        set unit [endpoint_unit $endpoint]
        incr by_path
    } elseif {$slack eq ""} {
        set unit untimed
        incr untimed
    } elseif {$clock_pin} {
        set unit "clock network"
        incr on_clock
    } else {
        error "report_slvt: $name has a slack of $slack but no path runs through it"
    }
    dict incr counts "$unit cells"
    dict incr counts "$unit named" $named
    if {$flavour eq "SL"} {
        incr slvt_cells
        dict incr counts "$unit slvt"
        dict incr counts "$unit [slack_bin $slack]"
        dict incr counts "all [slack_bin $slack]"
        if {$slack ne ""} {
            incr timed_slvt
        }
        if {$slack ne "" && $slack >= $roomy_slack} {
            lappend roomy [list $cell $slack]
        }
    }
}

set cells [expr {$by_name + $by_path + $on_clock + $untimed}]
if {$cells != $block_cells || $slvt_cells != $block_slvt} {
    error "report_slvt: the timer sees $cells cells ($slvt_cells SLVT), the database $block_cells ($block_slvt SLVT)"
}
if {$timed_slvt == 0} {
    error "report_slvt: none of the $slvt_cells SLVT cells of $layout is timed"
}

# REPORT
proc count {key} {
    return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}
proc share {part whole} {
    return [expr {$whole > 0 ? [format "%.1f%%" [expr {100.0 * $part / $whole}]] : "-"}]
}

set special {"output ports" "top level" "clock network" untimed}
set units {}
foreach key [dict keys $counts "* cells"] {
    set unit [string range $key 0 end-6]
    if {$unit ni $special} {
        lappend units $unit
    }
}
set units [lsort -dictionary $units]
foreach unit $special {
    if {[count "$unit cells"] > 0} {
        lappend units $unit
    }
}

set lines {}
set_mode func_slow
lappend lines "SLVT cells of $layout at SS, in the func and shift modes"
lappend lines "Parasitics $spef ($unannotated drivers without parasitics), constraints\
    constraints/${design}_func.sdc and constraints/${design}_shift.sdc"
lappend lines [format "Clock clk at %g ps in func, setup WNS %.1f ps in func and %.1f ps in shift" \
    [get_property [get_clocks clk] period] $wns_func $wns_shift]
lappend lines ""
lappend lines [format "The block has %d standard cells, of which %d are SLVT (%s). Taps, fillers and decaps are\
    not counted." $cells $slvt_cells [share $slvt_cells $cells]]
lappend lines [format "The unit of %d cells comes from their names. The other %d have generated names: %d take the\
    unit of the endpoint of the worst setup path through their output, %d stand on the clock network (where no data\
    path runs) and %d are on no constrained path." $by_name [expr {$cells - $by_name}] $by_path $on_clock $untimed]
lappend lines ""

lappend lines "SHARE BY UNIT"
set row "%-22s %8s %8s %9s %8s %7s"
lappend lines [format $row unit cells named generated SLVT share]
foreach unit $units {
    set total [count "$unit cells"]
    set named [count "$unit named"]
    lappend lines [format $row $unit $total $named [expr {$total - $named}] [count "$unit slvt"] \
        [share [count "$unit slvt"] $total]]
}
lappend lines [format $row all $cells $by_name [expr {$cells - $by_name}] $slvt_cells [share $slvt_cells $cells]]
lappend lines ""

lappend lines "SETUP SLACK OF THE SLVT CELLS"
lappend lines "Worst setup slack through the output pin in either mode, in ps. Clock network cells have the slack that\
    the timer gives their output pin."
set row "%-22s [string repeat {%8s } [llength $bins]]%8s"
lappend lines [format $row unit {*}$bins SLVT]
foreach unit [concat $units all] {
    set numbers {}
    foreach bin $bins {
        lappend numbers [count "$unit $bin"]
    }
    set total [expr {$unit eq "all" ? $slvt_cells : [count "$unit slvt"]}]
    if {$total > 0} {
        lappend lines [format $row $unit {*}$numbers $total]
    }
}

# SLVT CELLS KEPT WITH ROOM
# Each SLVT cell with 100 ps or more is swapped to its LVT twin on trial, under the rules of the recovery stage
# (flow/recover.tcl), and swapped back. A cell with no reason to stay SLVT fails the report. FF comes in here
# for the hold check, as two more modes, so the figures above stay those of SS.
foreach mode {func shift} {
    set_mode ${mode}_fast
    define_scene ${mode}_fast -mode ${mode}_fast -liberty $fast_libs -spef extracted
    read_mode $mode fast
}

proc shapes {master} {
    set found {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend found [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend found [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $found]
}

proc kept_reason {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return "clock network"
        }
    }
    set master [get_property $cell ref_name]
    set twin [regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L]
    set this [[ord::get_db] findMaster $master]
    set other [[ord::get_db] findMaster $twin]
    if {$other eq "NULL" || [$this getWidth] != [$other getWidth] || [$this getHeight] != [$other getHeight]
            || [shapes $this] ne [shapes $other]} {
        return "no LVT twin of the same footprint"
    }
    set pins [get_pins -of_objects $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
            lappend pins {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
        }
    }
    set setup_before [lmap pin $pins {pin_slack $pin max}]
    set hold_before [lmap pin $pins {pin_slack $pin min}]
    if {![replace_cell $cell $twin]} {
        error "report_slvt: [get_full_name $cell] could not take $twin"
    }
    set reason ""
    foreach pin $pins setup $setup_before hold $hold_before {
        foreach side {max min} was [list $setup $hold] floor [list $::guard $::hold_margin] {
            set now [pin_slack $pin $side]
            set bound [expr {$was ne "" && $was < $floor ? $was - 0.001 : $floor}]
            if {$reason eq "" && $now ne "" && $now < $bound} {
                set reason [format "%s: %.1f ps at %s after a swap, %s before" \
                    [expr {$side eq "max" ? "setup" : "hold"}] $now [get_full_name $pin] \
                    [expr {$was eq "" ? "untimed" : [format "%.1f ps" $was]}]]
            }
        }
    }
    if {$reason eq ""} {
        dict for {key now} [endpoints_under] {
            if {![dict exists $::under_before $key] || $now < [dict get $::under_before $key] - 0.001} {
                lassign $key scene endpoint
                set reason [format "%s: endpoint %s at %.1f ps in %s after a swap" \
                    [expr {[string match *_slow $scene] ? "setup" : "hold"}] $endpoint $now $scene]
                break
            }
        }
    }
    if {![replace_cell $cell $master]} {
        error "report_slvt: [get_full_name $cell] could not take $master back"
    }
    return $reason
}

# Every endpoint under the guard band at SS, or under the hold margin at FF, with its slack.
proc endpoints_under {} {
    set found [dict create]
    foreach {side scenes margin} [list max {func_slow shift_slow} $::guard min {func_fast shift_fast} $::hold_margin] {
        foreach scene $scenes {
            foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set key [list $scene [get_full_name [get_property $end endpoint]]]
                set slack [get_property $end slack]
                if {$slack < $margin && (![dict exists $found $key] || $slack < [dict get $found $key])} {
                    dict set found $key $slack
                }
            }
        }
    }
    return $found
}
set under_before [endpoints_under]

lappend lines ""
lappend lines "SLVT CELLS WITH $roomy_slack PS OR MORE"
lappend lines [format "A cell stays SLVT where its swap to the LVT twin would take setup slack under %g ps or hold slack\
    under %g ps, or make it worse where it was under that already, at a pin of the cell, at a driver of its inputs or\
    at an endpoint, in either mode at SS or FF." $guard $hold_margin]
set row "%-48s %-24s %8s  %s"
lappend lines [format $row cell master slack reason]
set unexplained 0
foreach entry [lsort -real -decreasing -index 1 $roomy] {
    lassign $entry cell slack
    set reason [kept_reason $cell]
    if {$reason eq ""} {
        set reason "none: the swap keeps every check"
        incr unexplained
    }
    lappend lines [format $row [get_full_name $cell] [get_property $cell ref_name] [format %.1f $slack] $reason]
}
lappend lines [format "%d SLVT cell(s) with %d ps or more, %d of them without a reason to stay SLVT" \
    [llength $roomy] $roomy_slack $unexplained]

set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [format "report_slvt: %d of %d cells SLVT (%s), %d of them timed, %d with %d ps or more; see %s" $slvt_cells \
    $cells [share $slvt_cells $cells] $timed_slvt [llength $roomy] $roomy_slack $report]
if {$unexplained > 0} {
    error "report_slvt: $unexplained SLVT cell(s) with $roomy_slack ps or more of setup slack at SS could go back to\
        LVT, see $report"
}
