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
read_db $build/10_finish.odb
set ::clock_tree_built 1
read_constraints $sdc_file $build/11_eco.sdc.log
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
# Settings that only the router in use knows come from the tools folder.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# PARASITICS
# Sign-off's own extraction where it is given, one file a corner, else the router's.
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne "" && [info exists ::env(ECO_SPEF_FAST)]
        && $::env(ECO_SPEF_FAST) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/11_eco.before.spef
    read_spef -corner slow $build/11_eco.before.spef
    read_spef -corner fast $build/11_eco.before.spef
}
foreach corner {slow fast} {
    puts [format "before, %s corner: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Each signal net with its pins and the places of their cells, to find what the repair touches.
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# REPAIR
set hold_margin 8
set before [net_pins]
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
check_slvt_share "repair on the routed layout" $slvt_limit
detailed_placement
check_placement

# Wires of nets whose pins changed or moved go, so that the router draws them anew.
set touched 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "repair touched $touched net(s)"
global_route -end_incremental -congestion_report_file $build/11_eco.congestion.rpt

# FILL AND ROUTE
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies 1
detailed_route -output_drc $build/11_eco.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/11_eco.antenna.rpt]
puts "after the repair: $violations routing violation(s), $antennas antenna violation(s)"

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/11_eco.odb
write_def $build/11_eco.def
write_verilog $build/11_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_eco.spef
read_spef -corner slow $build/11_eco.spef
read_spef -corner fast $build/11_eco.spef
foreach corner {slow fast} {
    puts [format "after, %s corner: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/11_eco.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build/11_eco.timing.rpt
report_design_area

if {$violations > 0 || $antennas > 0} {
    error "$violations routing and $antennas antenna violation(s), see $build/11_eco.drc.rpt"
}
