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
read_db $build/9_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file $build/10_finish.sdc.log
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# FILL
# Decaps went in before routing; gaps left since then get plain fillers, which have no metal but the rails.
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies 1
check_taps $tap_master $tap_limit

# ROUTING CHECKS
drt::check_drc -output_file $build/10_finish.drc.rpt
set stream [open $build/10_finish.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set antennas [check_antennas -report_file $build/10_finish.antenna.rpt]
puts "final checks: $violations routing violation(s), $antennas antenna violation(s)"

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/10_finish.odb
write_def $build/10_finish.def
write_verilog $build/10_finish.v

# TIMING ON EXTRACTED WIRES
# One extraction serves both corners; the timer reads it for each.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_finish.spef
read_spef -corner slow $build/10_finish.spef
read_spef -corner fast $build/10_finish.spef
foreach corner {slow fast} {
    puts [format "extracted, %s corner: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/10_finish.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build/10_finish.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/10_finish.timing.rpt
report_design_area
report_cell_usage

if {$violations > 0 || $antennas > 0} {
    error "$violations routing and $antennas antenna violation(s), see $build/10_finish.drc.rpt"
}
