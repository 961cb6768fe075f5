source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads

# LIBRARIES AT BOTH CORNERS
# The memories have a typical view alone, so it serves at both corners.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners slow fast
foreach lib $liberty_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build/6_1_spares.odb
read_constraints $sdc_file $build/7_detail_place.sdc.log
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells
# Settings that only the router in use knows come from the tools folder.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# PORT BUFFERS AND LIMITS
# scan_en is free in the flow's constraints, so repair_design builds its buffer tree here.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

check_slvt_share "port buffers and electrical repair" $slvt_limit

# LEGAL SITES
detailed_placement
improve_placement

# OUTPUT BUFFERS AT THEIR PINS
# The buffers of outputs whose register stands deep in the block drift up to 24 um from their pins, and the
# timing views then lose that wire's delay (scan_out, 10 ps). A buffer more than 5 um from its pin goes next to
# it, inside the core, and stays there. Moving every output's buffer, the far ones among them, changed the
# repair after the clock tree enough to take SLVT past the limit (run 15).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "output [$bterm getName] has no port buffer"
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance <= 5 * $dbu} {
        continue
    }
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    $driver setLocation [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}] \
        [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    lappend moved $driver
    puts [format "output %s: buffer %.1f um from its pin, moved" [$bterm getName] [expr {$distance / double($dbu)}]]
}
if {[llength $moved] > 0} {
    detailed_placement
    foreach buffer $moved {
        $buffer setPlacementStatus FIRM
    }
}
check_placement
check_macros
global_connect
check_supplies 1

# SCAN ENABLE TREE
# Levels of buffers and inverters behind the port, and the largest fanout among them.
proc buffer_tree {net depth} {
    set levels $depth
    set loads 0
    set widest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lassign [buffer_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below wider
            set levels [expr {max($levels, $below)}]
            set widest [expr {max($widest, $wider)}]
        }
    }
    return [list $levels [expr {max($loads, $widest)}]]
}
lassign [buffer_tree [[[ord::get_db_block] findBTerm $scan_enable_port] getNet] 0] levels widest
puts "$scan_enable_port: $levels level(s) of buffers, at most $widest load(s) on a net"
if {$levels == 0} {
    error "$scan_enable_port has no buffer tree"
}

# TIMING AT BOTH CORNERS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/7_detail_place.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build/7_detail_place.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/7_detail_place.timing.rpt
foreach corner {slow fast} {
    puts [format "%s corner: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_design_area

write_db $build/7_detail_place.odb
