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
read_db $build/6_scan_stitch.odb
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

# LEGAL SITES
detailed_placement
improve_placement
check_placement
check_macros
global_connect
check_supplies 1

# SCAN ENABLE TREE
estimate_parasitics -placement
set scan_enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports $scan_enable_port]] -filter "direction == input"]]
puts "scan_en port drives $scan_enable_loads pin(s)"

# TIMING AT BOTH CORNERS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/7_detail_place.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build/7_detail_place.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/7_detail_place.timing.rpt
report_wns -digits 3
report_tns -digits 3
report_design_area

write_db $build/7_detail_place.odb
