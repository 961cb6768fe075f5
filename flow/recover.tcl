source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads

foreach name {RECOVER_FROM RECOVER_SPEF_SLOW RECOVER_SPEF_FAST RECOVER_GUARD RECOVER_HOLD_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "recover: $name is not set"
    }
}
set layout $build/$::env(RECOVER_FROM).odb
set guard $::env(RECOVER_GUARD)
set hold_margin $::env(RECOVER_HOLD_MARGIN)

# LIBRARIES
# SS and FF time the swaps. TT gives only the leakage, at sign-off's power corner.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set slow_libs $liberty_files
set fast_libs [lmap lib $liberty_files {string map {_SS_ _FF_} $lib}]
set typical_libs [lmap lib $liberty_files {string map {_SS_ _TT_} $lib}]
foreach lib [lsort -unique [concat $slow_libs $fast_libs $typical_libs]] {
    read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1

# PARASITICS AND SCENES
# Each mode and corner is a mode of its own, so that the SDC takes the reference of its port budgets
# from that corner's clock arrivals, as sign-off does with one corner a run. The parasitics go in
# first, because the SDC finds the arrivals on them. The leakage scene has no constraints.
log_begin $build/12_recover.spef.log
read_spef -name slow $::env(RECOVER_SPEF_SLOW)
read_spef -name fast $::env(RECOVER_SPEF_FAST)
foreach mode {func shift} {
    foreach corner {slow fast} {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [set ${corner}_libs] -spef $corner
    }
}
set_mode power
define_scene typical -mode power -liberty $typical_libs -spef slow
report_parasitic_annotation
log_end
set stream [open $build/12_recover.spef.log]
set spef_log [read $stream]
close $stream
if {![regexp {Found ([0-9]+) partially unannotated drivers} $spef_log -> partial]} {
    error "recover: no parasitic annotation counts in $build/12_recover.spef.log"
}
if {$partial > 0 || [regexp {STA-1650} $spef_log]} {
    error "recover: the parasitics do not match $layout, see $build/12_recover.spef.log"
}

foreach mode {func shift} {
    foreach corner {slow fast} {
        set_mode ${mode}_$corner
        read_constraints constraints/${design}_$mode.sdc $build/12_recover.${mode}_$corner.sdc.log
        set_propagated_clock [all_clocks]
    }
}
foreach name {PNR_SETTINGS PNR_TIMING} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        source $::env($name)
    }
}

# FIGURES
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        return $flavour
    }
    return ""
}

proc is_logic {master} {
    return [expr {[flavour $master] ne "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]}]
}

proc worst {side scene} {
    set slack [worst_slack $side -scene $scene]
    if {![string is double -strict $slack] || $slack > 1e20} {
        error "recover: no [string range $side 1 end] slack in scene $scene ($slack)"
    }
    return $slack
}

proc figures {} {
    lassign [slvt_share] share slvt cells
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_logic [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set area [expr {double($area) / [$block getDbUnitsPerMicron] ** 2}]
    set leakage 0.0
    set slvt_leakage 0.0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![is_logic $master]} {
            continue
        }
        set watts [lindex [sta::instance_power $cell typical] 2]
        set leakage [expr {$leakage + $watts}]
        if {[flavour $master] eq "SL"} {
            set slvt_leakage [expr {$slvt_leakage + $watts}]
        }
    }
    if {$leakage <= 0} {
        error "recover: no leakage from the TT Liberty"
    }
    return [dict create share $share slvt $slvt cells $cells area $area \
        leakage [expr {1e3 * $leakage}] slvt_leakage [expr {1e3 * $slvt_leakage}] \
        setup_func [worst -max func_slow] setup_shift [worst -max shift_slow] \
        hold_func [worst -min func_fast] hold_shift [worst -min shift_fast]]
}

proc log_figures {label figures} {
    dict with figures {
        puts [format "%s: SLVT %.2f%% of %d cells (%d)" $label $share $cells $slvt]
        puts [format "%s: leakage %.4f mW in the standard cells, %.4f mW of it in SLVT (TT Liberty\
            asap7sc7p5t_*_TT_nldm, default activity)" $label $leakage $slvt_leakage]
        puts [format "%s: standard-cell area %.2f um2" $label $area]
        puts [format "%s: setup WNS at SS %.1f ps in func, %.1f ps in shift" $label $setup_func $setup_shift]
        puts [format "%s: hold WNS at FF %.1f ps in func, %.1f ps in shift" $label $hold_func $hold_shift]
    }
}

puts [format "recovery of %s: guard band %g ps of setup at SS, hold margin %g ps at FF, in the func and shift\
    modes" $layout $guard $hold_margin]
set before [figures]
log_figures before $before

# ENDPOINTS UNDER THE MARGINS
# Every endpoint under the guard band at SS, or under the hold margin at FF, with its slack.
proc endpoints_under {} {
    set found [dict create]
    set checks [list max {func_slow shift_slow} $::guard min {func_fast shift_fast} $::hold_margin]
    foreach {side scenes margin} $checks {
        foreach scene $scenes {
            foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set key [list $scene [get_full_name [get_property $end endpoint]]]
                set slack [get_property $end slack]
                if {$slack >= $margin} {
                    continue
                }
                if {![dict exists $found $key] || $slack < [dict get $found $key]} {
                    dict set found $key $slack
                }
            }
        }
    }
    return $found
}
set under_before [endpoints_under]
puts "endpoints under the margins before the swaps: [dict size $under_before]"

# Endpoints that are under a margin now and were not before, or are worse than before, with their slack.
proc new_misses {} {
    set misses {}
    dict for {key slack} [endpoints_under] {
        if {![dict exists $::under_before $key] || $slack < [dict get $::under_before $key] - 0.001} {
            lappend misses [concat $key $slack]
        }
    }
    return $misses
}

# TWINS
# A twin must have the same size, pins and metal, so that the routed wires still fit it.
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

proc twin {master flavour} {
    set key "$master $flavour"
    if {![dict exists $::twins $key]} {
        set name [regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_$flavour]
        set db [ord::get_db]
        set this [$db findMaster $master]
        set other [$db findMaster $name]
        set same [expr {$other ne "NULL" && [$this getWidth] == [$other getWidth]
            && [$this getHeight] == [$other getHeight] && [shapes $this] eq [shapes $other]}]
        dict set ::twins $key [expr {$same ? $name : ""}]
    }
    return [dict get $::twins $key]
}
set twins [dict create]

# SWAPS
# An untimed pin reads INF and comes back empty.
proc slack {pin side} {
    if {[catch {get_property $pin slack_$side} value]} {
        error "recover: no slack for [get_full_name $pin]: $value"
    }
    if {$value eq "INF" || ([string is double -strict $value] && $value > 1e20)} {
        return ""
    }
    if {![string is double -strict $value]} {
        error "recover: slack of [get_full_name $pin] reads '$value'"
    }
    return $value
}

proc output_slack {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set value [slack $pin max]
        if {$value ne "" && ($worst eq "" || $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}

proc on_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# The pins whose timing a swap can move: the cell's own and the drivers of its inputs, whose load
# changes with the input capacitance.
proc watched_pins {cell} {
    set pins [get_pins -of_objects $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
            lappend pins {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
        }
    }
    return $pins
}

# Swaps the cell to the master and keeps the swap if no watched pin or endpoint falls under the
# guard band at SS, or under the hold margin at FF, that was not there before, and none there gets
# worse. The endpoints also catch what a flop's clock pin moves on its clock net. Returns the
# reason that the swap was taken back, or an empty string.
proc try_swap {cell master} {
    set old [get_property $cell ref_name]
    set pins [watched_pins $cell]
    set setup_before [lmap pin $pins {slack $pin max}]
    set hold_before [lmap pin $pins {slack $pin min}]
    if {![replace_cell $cell $master]} {
        error "recover: [get_full_name $cell] could not take $master"
    }
    foreach pin $pins setup $setup_before hold $hold_before {
        foreach side {max min} was [list $setup $hold] floor [list $::guard $::hold_margin] {
            set now [slack $pin $side]
            if {$now eq ""} {
                continue
            }
            set bound [expr {$was ne "" && $was < $floor ? $was - 0.001 : $floor}]
            if {$now < $bound} {
                replace_cell $cell $old
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                return [format "%s: %.1f ps at %s after the swap, %s before" $check $now [get_full_name $pin] \
                    [expr {$was eq "" ? "untimed" : [format "%.1f ps" $was]}]]
            }
        }
    }
    set misses [new_misses]
    if {[llength $misses] > 0} {
        replace_cell $cell $old
        lassign [lindex $misses 0] scene endpoint now
        return [format "%s: endpoint %s at %.1f ps in %s after the swap" \
            [expr {[string match *_slow $scene] ? "setup" : "hold"}] $endpoint $now $scene]
    }
    return ""
}

# Widest slack first, so that the paths with most to spare take the swaps; untimed cells lead.
set candidates {}
set kept [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![is_logic $master] || [flavour $master] ne "SL"} {
        continue
    }
    if {[on_clock $cell]} {
        dict set kept [get_full_name $cell] "clock network"
    } elseif {[twin $master L] eq ""} {
        dict set kept [get_full_name $cell] "no LVT twin of the same footprint"
    } else {
        set value [output_slack $cell]
        lappend candidates [list [expr {$value eq "" ? 1e30 : $value}] $cell]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# A refusal can depend on the order of the swaps, so every refused cell is tried again after the
# others, until a pass swaps nothing more.
set swapped {}
for {set pass 1} {$pass <= 3 && [llength $candidates] > 0} {incr pass} {
    set retry {}
    foreach candidate $candidates {
        set cell [lindex $candidate 1]
        set name [get_full_name $cell]
        set value [output_slack $cell]
        if {$value ne "" && $value < $guard} {
            dict set kept $name [format "guard band: %.1f ps through the cell" $value]
            continue
        }
        set reason [try_swap $cell [twin [get_property $cell ref_name] L]]
        if {$reason eq ""} {
            lappend swapped $cell
            dict unset kept $name
        } else {
            dict set kept $name $reason
            lappend retry $candidate
        }
    }
    puts "swap pass $pass: [llength $swapped] swapped in all, [llength $retry] refused"
    if {[llength $retry] == [llength $candidates]} {
        break
    }
    set candidates $retry
}

# END CHECK
set misses [new_misses]
if {[llength $misses] > 0} {
    error "recover: [llength $misses] endpoint(s) under a margin after the swaps, first [lindex $misses 0]"
}

# FILL
# A filler or decap takes the threshold flavour of the cell to its left, as filler placement gives
# it, so that the implants stay as the router laid them beside each cell.
set rows [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set fill_swaps 0
dict for {y cells} $rows {
    set edge ""
    set left ""
    foreach entry [lsort -integer -index 0 $cells] {
        lassign $entry x0 x1 inst
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master] && $x0 == $edge && $left ne "" && [flavour $master] ne $left} {
            set other [twin $master $left]
            if {$other eq ""} {
                error "recover: $master has no twin of flavour $left with the same footprint"
            }
            $inst swapMaster [[ord::get_db] findMaster $other]
            incr fill_swaps
        }
        set edge $x1
        set left [flavour [[$inst getMaster] getName]]
    }
}
puts "fillers and decaps given the flavour of their left neighbour: $fill_swaps"

# RESULT
# Cells are not downsized. Every smaller drive of a logic cell in the kit has another width and
# other pin shapes, so it would need legalization and new routes on its nets, as the ECO's repair
# does, and these would change the parasitics that the swaps were timed on.
set after [figures]
log_figures after $after
puts "swaps to LVT: [llength $swapped], resizes: 0"
set reasons [dict create]
dict for {name reason} $kept {
    dict incr reasons [lindex [split $reason :] 0]
}
set reasons [lsort -stride 2 -index 1 -integer -decreasing $reasons]
dict for {reason count} $reasons {
    puts "SLVT kept: $count, $reason"
}
check_slvt_share "recovery" $slvt_limit

if {[dict get $after area] > [dict get $before area] + 1e-6} {
    error "recover: the cell area grew from [dict get $before area] to [dict get $after area] um2"
}
foreach figure {setup_func setup_shift} {
    if {[dict get $after $figure] < min([dict get $before $figure], $guard) - 0.001} {
        error "recover: $figure fell from [dict get $before $figure] to [dict get $after $figure] ps"
    }
}
foreach figure {hold_func hold_shift} {
    if {[dict get $after $figure] < min([dict get $before $figure], $hold_margin) - 0.001} {
        error "recover: $figure fell from [dict get $before $figure] to [dict get $after $figure] ps"
    }
}

write_db $build/12_recover.odb
write_def $build/12_recover.def
write_verilog $build/12_recover.v
