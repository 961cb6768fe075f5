source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]
set_thread_count $threads
set eco_build $::env(FECO_BUILD)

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

proc read_stage {odb log} {
    global sdc_file platform dont_use_cells
    read_db $odb
    set ::clock_tree_built 1
    read_constraints $sdc_file $log
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        source $::env(PNR_SETTINGS)
    }
}

# Cells of the start database, as the import step lists them. Every other cell is the patch's or a
# repair's, and only those may move.
proc start_cells {} {
    set stream [open $::eco_build/start_cells.txt]
    set names [dict create]
    foreach name [split [string trim [read $stream]] "\n"] {
        dict set names $name 1
    }
    close $stream
    return $names
}

proc added_cells {} {
    set start [start_cells]
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

proc report_slacks {stage} {
    foreach corner {slow fast} {
        puts [format "%s, %s corner: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
