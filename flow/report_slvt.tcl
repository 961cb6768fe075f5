source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads

foreach name {SLVT_DB SLVT_SPEF SLVT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "report_slvt: $name is not set"
    }
}
set layout $::env(SLVT_DB)
set spef $::env(SLVT_SPEF)
set report $::env(SLVT_REPORT)
set func_sdc constraints/${design}_func.sdc
set logs [file rootname $report]
file delete $report

# SLOW CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $liberty_files {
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
read_spef $spef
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
read_constraints $func_sdc $logs.sdc.log
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_TIMING)] && $::env(PNR_TIMING) ne ""} {
    source $::env(PNR_TIMING)
}
if {[catch {worst_slack -max} wns]} {
    error "report_slvt: timing update failed: $wns"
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
proc pin_slack {pin} {
    if {[catch {get_property $pin slack_max} slack]} {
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
lappend lines "SLVT cells of $layout at the slow corner"
lappend lines "Parasitics $spef ($unannotated drivers without parasitics), constraints $func_sdc"
lappend lines [format "Clock clk at %g ps, setup WNS %.1f ps" [get_property [get_clocks clk] period] $wns]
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
lappend lines "Worst setup slack through the output pin, in ps. Clock network cells have the slack that the timer\
    gives their output pin."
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

set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [format "report_slvt: %d of %d cells SLVT (%s), %d of them timed; see %s" $slvt_cells $cells \
    [share $slvt_cells $cells] $timed_slvt $report]
