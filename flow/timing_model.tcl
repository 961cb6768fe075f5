source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ONE CORNER
set corner $::env(MODEL_CORNER)
set view $::env(MODEL_LIB)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_TIMING)] && $::env(PNR_TIMING) ne ""} {
    source $::env(PNR_TIMING)
}

# PARASITICS AND VIEW
read_spef $::env(MODEL_SPEF)
puts [format "%s, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" [file tail $::env(MODEL_SDC)] $corner \
    [worst_slack -max] [worst_slack -min]]

# The setup and hold arcs come out derated by the SDC, the clock-to-output and clock tree arcs without
# derates, so the chip derates the block's instance like its own cells. The library is named after the
# file (cobija_bf_slow, cobija_bf_shift_slow), so the two modes of a corner can be told apart.
write_timing_model -library_name [file rootname [file tail $view]] $view
