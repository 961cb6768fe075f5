source [file join [file dirname [info script]] setup.tcl]
read_stage $eco_build/4_repair.odb $eco_build/5_fill.sdc.log

# FILL
# The start layout's fill pattern: decaps first, then fillers, in every gap.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies 1
check_taps $tap_master $tap_limit

# ROUTING CHECKS
drt::check_drc -output_file $eco_build/5_fill.drc.rpt
set stream [open $eco_build/5_fill.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set antennas [check_antennas -report_file $eco_build/5_fill.antenna.rpt]
puts "final checks: $violations routing violation(s), $antennas antenna violation(s)"
if {$violations > 0 || $antennas > 0} {
    write_db $eco_build/5_fill.violations.odb
    error "$violations routing and $antennas antenna violation(s), see $eco_build/5_fill.drc.rpt"
}

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $eco_build/5_fill.odb
write_def $eco_build/5_fill.def
write_verilog $eco_build/5_fill.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/5_fill.spef
read_spef -corner slow $eco_build/5_fill.spef
read_spef -corner fast $eco_build/5_fill.spef
report_slacks extracted
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $eco_build/5_fill.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $eco_build/5_fill.timing.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells feco_*]] -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 >> $eco_build/5_fill.timing.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells feco_*]] -group_path_count 5 \
    -digits 3 >> $eco_build/5_fill.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_build/5_fill.timing.rpt
report_design_area
report_cell_usage
