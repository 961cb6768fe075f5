source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads

# LIBRARIES AT BOTH CORNERS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners slow fast
foreach lib $liberty_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build/8_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file $build/9_route.sdc.log
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
# Settings that only the router in use knows come from the tools folder.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# GLOBAL ROUTE
# Nothing above M7, which carries the block's supply pins; M8 and M9 belong to the chip.
set_routing_layers -signal $routing_layers -clock M5-M6
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# global_route stops with an error on overflow, after writing the congestion report.
global_route -congestion_iterations 100 -congestion_report_file $build/9_route.congestion.rpt

# REPAIR ON GLOBAL ROUTES
set hold_margin 8
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_route.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_route.congestion.rpt
check_placement
check_slvt_share "repair on global routes" $slvt_limit

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "global route, %s corner: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/9_route.grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build/9_route.grt_timing.rpt

# Detailed routing waits for timing within 5% of the compute period.
set setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
if {[worst_slack -max] < $setup_floor} {
    error "setup misses by more than [expr {-$setup_floor}] ps on global routes, see $build/9_route.grt_timing.rpt"
}

# FILL
# Decaps and fillers go in before detailed routing, so that the router sees the M1 shapes of the decaps.
# Each threshold flavour has its own, to match the implant of the cells beside them.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build/9_route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/9_route.antenna.rpt]
puts "detailed route leaves $violations violation(s), $antennas antenna violation(s)"

if {$violations > 0 || $antennas > 0} {
    write_db $build/9_route.violations.odb
    error "$violations routing and $antennas antenna violation(s), see $build/9_route.drc.rpt"
}
write_db $build/9_route.odb
