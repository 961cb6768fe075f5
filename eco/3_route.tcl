source [file join [file dirname [info script]] setup.tcl]
read_stage $eco_build/2_place.odb $eco_build/3_route.sdc.log
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock M5-M6
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# INCREMENTAL GLOBAL ROUTE
# The nets that the import changed lose their wires and are reconnected pin by pin inside the
# session, so that the global router takes them as edited and routes them alone.
set stream [open $eco_build/changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream
global_route -start_incremental
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -congestion_report_file $eco_build/3_route.congestion.rpt
puts "global route: [llength $changed] net(s) routed again"

# DETAILED ROUTE
# Wires of the start database stay where they are sound; the router may still move some to make way.
detailed_route -output_drc $eco_build/3_route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $eco_build/3_route.antenna.rpt]
puts "detailed route leaves $violations violation(s), $antennas antenna violation(s)"
if {$violations > 0 || $antennas > 0} {
    write_db $eco_build/3_route.violations.odb
    error "$violations routing and $antennas antenna violation(s), see $eco_build/3_route.drc.rpt"
}

# The repair times this database on parasitics that OpenROAD extracts from the DEF.
write_db $eco_build/3_route.odb
write_def $eco_build/3_route.def
