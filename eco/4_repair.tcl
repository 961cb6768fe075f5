source [file join [file dirname [info script]] setup.tcl]
read_stage $eco_build/3_route.odb $eco_build/4_repair.sdc.log
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock M5-M6
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# TIMING ON EXTRACTED WIRES
# OpenROAD's extraction of the routed DEF, as sign-off extracts it; the router's own read the memory
# inputs' hold about 3 ps better (run 16).
read_spef -corner slow $eco_build/3_route.spef
read_spef -corner fast $eco_build/3_route.spef
report_slacks "before repair"

# Each signal net with its pins and their cells' places, to find what the repair touches.
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
                [[$inst getMaster] getName]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# REPAIR
# Only the patch's cells may be sized or moved; repairs may still buffer a start net, and their
# buffers are then new cells.
set start [start_cells]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        lappend held [list $inst [$inst getPlacementStatus]]
    }
}
set_dont_touch [get_cells -quiet [lmap entry $held {[lindex $entry 0] getName}]]
set before [net_pins]
global_route -start_incremental

# The repair runs on global-route estimates: on the extracted parasitics the router's repair_timing
# sized nothing for a path 100 ps short.
estimate_parasitics -global_routing
report_slacks "global-route estimate"
repair_design
repair_timing -setup
# A margin just under zero repairs only real misses. With any margin of zero or more the router also
# pads the endpoints it finds narrow: a margin of 4 ps put 99 buffers on 81 scan and data endpoints
# of the start layout, and 8 ps put 79 on the detection counter for a path at 7.2 ps.
repair_timing -hold -hold_margin -0.1
check_slvt_share "repair of the ECO" $slvt_limit

foreach entry $held {
    [lindex $entry 0] setPlacementStatus LOCKED
}
detailed_placement -max_displacement {60 20}
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement
unset_dont_touch [get_cells -quiet [lmap entry $held {[lindex $entry 0] getName}]]

# Wires of nets whose pins changed or moved go, so that the router draws them anew.
set touched 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    incr touched
}
global_route -end_incremental -congestion_report_file $eco_build/4_repair.congestion.rpt
puts "repair touched $touched net(s)"

# DETAILED ROUTE
if {$touched > 0} {
    detailed_route -output_drc $eco_build/4_repair.drc.rpt -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $eco_build/4_repair.antenna.rpt]
    puts "detailed route leaves $violations violation(s), $antennas antenna violation(s)"
    if {$violations > 0 || $antennas > 0} {
        write_db $eco_build/4_repair.violations.odb
        error "$violations routing and $antennas antenna violation(s), see $eco_build/4_repair.drc.rpt"
    }
}
write_db $eco_build/4_repair.odb
