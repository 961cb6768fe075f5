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
read_db $build/7_detail_place.odb
read_constraints $sdc_file $build/8_cts.sdc.log
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock M5-M6
set_dont_use $dont_use_cells
# Settings that only the router in use knows come from the tools folder.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORY CLOCK GATES
# Each memory's clock passes a gate of its own. The tree builder would put the gates on a macro tree
# of their own, which clocks the memories far from their registers, so the gates' clock pins leave
# the net now and join the register tree later.
set memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
        error "[$inst getName] is not clocked by a clock gate"
    }
    set pin [$gate findITerm CLK]
    lappend memory_gates [list $gate [[$pin getNet] getName] $inst]
    $pin disconnect
}

# SPARE FLOPS
# The tree builder stops on a flop under dont_touch, so the spare flops are free while the tree is
# built and kept again before any repair.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^DFF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}
puts "spare flops on the tree: [llength $spare_flops]"

# CLOCK TREE
# The platform prices clock wires far above M5, where the trunks run.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_size 24 \
    -apply_ndr none

# Nets of the tree from a buffer to registers, as {net buffer}.
proc leaf_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$driver ne "" && $sinks > 0 && [regexp {^BUF} [[$driver getMaster] getName]]} {
            lappend found [list $net $driver]
        }
    }
    return $found
}

# The net behind the buffers of the tree: the clock port's or a clock gate's.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# A memory's clock pin weighs as much as fifty flops. Its gate is fed from the nearest net one
# level above the leaves of its clock's tree and stands in for a leaf buffer, so the memory is
# clocked about when its registers are. The gate is sized to drive the pin within the macro view's
# clock slew table and placed beside the pin.
set feeders [dict create]
foreach leaf [leaf_nets] {
    set net [[[lindex $leaf 1] findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        dict set feeders [$net getName] [list $net {*}[$driver getLocation]]
    }
}
set gate_master [[ord::get_db] findMaster $memory_gate_cell]
if {$gate_master eq "NULL"} {
    error "no master $memory_gate_cell"
}
foreach entry $memory_gates {
    lassign $entry gate clock_name inst
    set root [$block findNet $clock_name]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach feeder [dict values $feeders] {
        lassign $feeder net x y
        if {[clock_root $net] ne $root} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net of the $clock_name tree found for [$inst getName]"
    }
    [$gate findITerm CLK] connect $best
    $gate swapMaster $gate_master
    $gate setLocation [expr {$pin_x - round(4.0 * $dbu)}] $pin_y
    puts [format "%s clocked by %s from %s, %.1f um away" [$inst getName] [$gate getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# SMALL CLOCKS
# The tree builder may leave a clock of a few registers on its gate or port: give each such net a buffer.
set bare {}
foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks > 0 && ($driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]])} {
        lappend bare [$net getName]
    }
}
foreach name $bare {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $name -buffer_name clock_leaf -net_name clock_leaf_net
}
puts "clock nets given a leaf buffer: [llength $bare]"
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# CLOCK WIRES
# Trunks get double spacing; the kit's width tables have no double width. Nets at the registers
# keep the default rule.
create_ndr -name clock_spacing -spacing *2
set is_leaf [dict create]
foreach leaf [leaf_nets] {
    dict set is_leaf [[lindex $leaf 0] getName] 1
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $is_leaf [$net getName]] && [llength [$net getITerms]] > 0} {
        assign_ndr -ndr clock_spacing -net [$net getName]
    }
}

# TIMING WITH THE TREE
# The constraints are read again so that port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc_file $build/8_cts.sdc_tree.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# REPAIR
set hold_margin 8
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
check_slvt_share "repair after the clock tree" $slvt_limit
detailed_placement
check_placement
global_connect
check_supplies 1

# REPORTS
estimate_parasitics -placement
report_cts -out_file $build/8_cts.tree.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/8_cts.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build/8_cts.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/8_cts.timing.rpt
foreach corner {slow fast} {
    puts [format "%s corner: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew -digits 1
report_design_area

write_db $build/8_cts.odb
