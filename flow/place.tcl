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
read_db $build/4_slices.odb
read_constraints $sdc_file $build/5_place.sdc.log
check_constraints $build/5_place.setup.rpt
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells

# WEST STRIP
# The strip west of S0 holds the AHB, crossing and scan logic. Left open, it took most of the multiplier of one
# lane, whose paths then ran around S0 at ten times the distance between their registers. A partial blockage
# keeps the strip sparse during global placement. It goes before legalization, which refuses the taps under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spec0_box [[find_macro spec 0] getBBox]
set west_blockage [odb::dbBlockage_create $block [[$block getCoreArea] xMin] [$spec0_box yMin] \
    [expr {[$spec0_box xMin] - round($macro_halo * $dbu)}] [$spec0_box yMax]]
$west_blockage setMaxDensity $west_strip_density

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
global_connect
odb::dbBlockage_destroy $west_blockage

# ELECTRICAL REPAIR
# The placer repairs slews and loads before its last moves, so they are repaired again on the final places.
estimate_parasitics -placement
repair_design

check_slvt_share "placement repair" $slvt_limit

# LEGAL SITES
detailed_placement
check_placement
check_macros
check_supplies 1

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/5_place.timing.rpt
report_checks -path_delay min -digits 3 >> $build/5_place.timing.rpt
report_wns -digits 3
report_tns -digits 3
report_design_area

# Checks that only the router in use knows come from the tools folder.
if {[info exists ::env(PNR_PLACE)] && $::env(PNR_PLACE) ne ""} {
    source $::env(PNR_PLACE)
}

write_db $build/5_place.odb
