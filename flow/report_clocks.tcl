source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ONE CORNER
# Each corner is reported in a session of its own, because latencies of several loaded corners mix.
set corner $::env(CLOCK_CORNER)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extracted wires once routed, else estimates from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/clocks_$corner.spef
    read_spef $build/clocks_$corner.spef
} else {
    estimate_parasitics -placement
}

# SKEW AND INSERTION DELAY
set report $build/clocks_$corner.rpt
set stream [open $report w]
puts $stream "$stage at the $corner corner, [expr {$routed ? "extracted" : "estimated"}] wires"
foreach clock {clk hclk} {
    puts $stream [format "%s: mean arrival at the registers %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $stream
foreach clock {clk hclk} {
    report_clock_latency -clock $clock -digits 1 >> $report
    report_clock_skew -setup -clock $clock -digits 1 >> $report
    report_clock_skew -hold -clock $clock -digits 1 >> $report
}

# MEMORY CLOCK PINS
# Each memory's clock arrives through its gate, whose slew at the pin must stay inside the macro
# view's clock tables.
set stream [open $report a]
puts $stream "memory clock pins: arrival, slew (ps), gate"
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    puts $stream [format "%-20s %6.1f %6.1f  %s" [$inst getName] [get_property $pin arrival_max_rise] \
        [get_property $pin slew_max_rise] $gate]
}
close $stream
