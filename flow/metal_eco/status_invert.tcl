# One STATUS bit read inverted: a spare inverter goes between the bit's register and the read-data mux.
# STATUS_BIT picks the bit (1, COMPUTE_RESET, by default). BUSY (bit 0) reaches the mux's pin by a via
# stack from M4 in run 27's layout, which a change on M1 to M3 cannot cut (runs/26_metal_eco_trials.rst).
set status_bit [expr {[info exists ::env(STATUS_BIT)] ? $::env(STATUS_BIT) : 1}]
set register_pattern [lindex {u_ahb_slave.u_busy_sync.stage2* u_ahb_slave.u_reset_seen_sync.stage2* \
    u_ahb_slave.packet_error*} $status_bit]
set registers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $register_pattern]
if {[llength $registers] != 1} {
    error "$register_pattern matches [llength $registers] instances"
}
set register [lindex $registers 0]
set output ""
foreach pin {Q QN} {
    set iterm [[eco_inst $register] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set output [[$iterm getNet] getName]
    }
}
if {$output eq ""} {
    error "$register drives no net"
}

# READ-DATA LOAD
# The load of the register's net from which hrdata of the bit is reached through logic alone.
proc reaches_port {iterm port depth} {
    set inst [$iterm getInst]
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
        }
        set net [$out getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        if {$depth > 0} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]
                    && [reaches_port $load $port [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set mux_loads {}
foreach iterm [eco_loads $output] {
    if {[[$iterm getMTerm] getName] ni {SI SE CLK} && [reaches_port $iterm "hrdata\[$status_bit\]" 6]} {
        lappend mux_loads $iterm
    }
}
if {[llength $mux_loads] != 1} {
    error "$output reaches hrdata\[$status_bit\] through [llength $mux_loads] loads, not one"
}
set mux [[[lindex $mux_loads 0] getInst] getName]
set mux_pin [[[lindex $mux_loads 0] getMTerm] getName]
puts "STATUS bit $status_bit: $register drives $output, read at $mux/$mux_pin"

# SPARE INVERTER
set inverter [eco_spare INVx2_ASAP7_75t_L {*}[eco_centre $mux]]
eco_connect $inverter A $output
eco_new_net eco_status_inverted
eco_connect $inverter Y eco_status_inverted
eco_connect $mux $mux_pin eco_status_inverted
