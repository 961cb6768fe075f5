source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ONE CORNER
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set report $::env(PORT_REPORT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
}
read_db $build/final.odb
set ::clock_tree_built 1

# The parasitics go in ahead of the constraints, as at sign-off, because the SDC picks the reference
# registers of the port budgets from the arrivals that it finds.
read_spef $::env(PORT_SPEF)
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_TIMING)] && $::env(PNR_TIMING) ne ""} {
    source $::env(PNR_TIMING)
}

proc mark {args} {
    set handle [open $::report a]
    puts $handle "## [join $args { }]"
    close $handle
}

close [open $report w]
mark corner $corner
mark mode $mode
mark worst [worst_slack -max] [worst_slack -min]

# CLOCK SINKS
set clock_ports {}
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    lappend clock_ports $source
    mark clock [get_full_name $clock] $source
}
set memory_pins {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_memory]} continue
    foreach pin [get_pins -of_objects $cell] {
        dict set memory_pins [get_full_name $pin] 1
    }
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    mark sink $name [get_full_name [get_property $pin clocks]] [dict exists $memory_pins $name] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# PORTS
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    mark port $name $direction
    if {$name in $clock_ports} continue
    report_net -digits 4 $name >> $report
    if {$direction eq "input"} {
        set cone [get_fanout -from $port]
        set checks [list -rise_from $port -fall_from $port]
    } else {
        mark arrival [get_property $port arrival_max_rise] [get_property $port arrival_max_fall] \
            [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]
        set cone [get_fanin -to $port]
        set checks [list -rise_to $port -fall_to $port]
    }
    foreach pin $cone {
        if {[dict exists $memory_pins [get_full_name $pin]]} {
            mark memory_pin [get_full_name $pin]
        }
    }
    # One path a clock, because a view's arc is to one clock pin: the capturing clock of an input, the
    # launching clock of an output. In shift mode scan_en has arcs to both clocks.
    foreach {option target} $checks {
        foreach side {max min} {
            foreach clock [all_clocks] {
                mark check $side [string range $option 1 4] [get_full_name $clock]
                set ends [expr {$direction eq "input" ? [list $option $target -to $clock] \
                    : [list -from $clock $option $target]}]
                report_checks {*}$ends -path_delay $side -format full_clock_expanded -fields {slew cap} \
                    -digits 4 >> $report
            }
        }
    }
}
mark end
