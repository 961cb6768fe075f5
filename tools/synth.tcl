# SETTINGS
# Words of the form KEY=VALUE (LANES, OUT, SDC, THREADS, STAGES, EFFORT); other words are sources, else design.json's
# list.
set lanes 5
if {[info exists env(LANES)] && $env(LANES) ne ""} {
    set lanes $env(LANES)
}
set out_dir build/synth
set sdc constraints/cobija_bf_flow.sdc
set threads 4
set stages ""
set effort high
set sources {}
foreach word $argv {
    if {[regexp {^([A-Z]+)=(.*)$} $word -> key value]} {
        switch -- $key {
            LANES { set lanes $value }
            OUT { set out_dir $value }
            SDC { set sdc $value }
            THREADS { set threads $value }
            STAGES { set stages $value }
            EFFORT { set effort $value }
            default { error "synth.tcl: unknown setting $key" }
        }
    } else {
        lappend sources $word
    }
}
if {$stages eq ""} {
    set stages $out_dir/stages
}

if {![llength $sources]} {
    set stream [open design.json]
    set design [read $stream]
    close $stream
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
        error "synth.tcl: design.json has no file list"
    }
    set sources [regexp -all -inline {[^",\s]+} $listed]
}
foreach source $sources {
    if {![file exists $source]} {
        error "synth.tcl: missing source $source"
    }
}
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Slow corner only. LVT comes first, since the first library sets the units (ps, fF) and the memories use ns.
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, so registers map to DFFHQN, which the flow swaps for SDFH. The fractional sizes are
# barred as in the platform's own flow. Clock gates come from the RTL alone, since none are inferred.
# FAx1 is barred too: at the slow corner each of its inverting outputs costs 75 to 90 ps, and six of them in
# a row made the lanes' reduction trees miss the clock, where XOR and majority gates are faster.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* SDF* DHL* DLL*}

# REGISTERS
# Registers keep the source's names and polarity, and constant or equal ones stay, so that equivalence pairs them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top cobija_bf -parameter LANES=$lanes $sources
read_sdc -read_dir /opt/signoff $sdc
# Port budgets count from the mean clock arrival at the registers, so clocks are ideal here and the tree adds
# nothing at the ports.
set_clock_latency 0 [all_clocks]

synthesize -effort $effort -stages $stages

# RESULTS
write_netlist $out_dir/cobija_bf.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
report_results
