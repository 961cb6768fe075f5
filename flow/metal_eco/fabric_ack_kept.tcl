# The fabric reset's acknowledge kept through a compute reset, and revision 2 (release 2.5), on
# release 2.4's routed layout, as the plan's section "Fabric reset acknowledge by metal" gives them.

# BASE PINS
proc base_pin {inst pin name} {
    set net [[eco_pin $inst $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $name} {
        error "$inst/$pin is not on $name"
    }
}
base_pin u_tap_access.fabric_reset_ack\$_DFF_P_ D _031146_
base_pin _073117_ Y _031146_
base_pin _073117_ A net1185                                 ;# no access step
base_pin _073117_ B net4146                                 ;# no compute reset
base_pin _073117_ C _020931_                                ;# the synchronized fabric reset flag
base_pin _073117_ D _008529_                                ;# no acknowledge
base_pin _073117_ E _008530_                                ;# no synchronized request

# ACKNOWLEDGE
# The AND5 before the acknowledge flop takes the compute reset on B, and B's wiring comes down from
# M4, so B cannot leave its net on M1 to M3. Spares of cluster 12 make the AND of the other four
# inputs for the flop's D instead, and the AND5 is left without a load. The cluster's first NAND2
# cannot be reached without a short between its B and Y, so an OAI21 with both A inputs on one net
# makes the second NAND. The first NOR2 and the other order of the NAND2's inputs left a V1 corner
# spacing marker that the router does not check.
set pair_first [eco_spare_named spare_12_nand2x1_2]
set pair_second [eco_spare_named spare_12_oai21x1_1]
set join [eco_spare_named spare_12_nor2x1_2]
eco_new_net fabric_ack_flag_idle_n
eco_new_net fabric_ack_channel_idle_n
eco_new_net fabric_ack_next
eco_connect $pair_first A _020931_
eco_connect $pair_first B net1185
eco_connect $pair_first Y fabric_ack_flag_idle_n
eco_connect $pair_second A1 _008529_
eco_connect $pair_second A2 _008529_
eco_connect $pair_second B _008530_
eco_connect $pair_second Y fabric_ack_channel_idle_n
eco_connect $join A fabric_ack_flag_idle_n
eco_connect $join B fabric_ack_channel_idle_n
eco_connect $join Y fabric_ack_next
eco_connect u_tap_access.fabric_reset_ack\$_DFF_P_ D fabric_ack_next

# REVISION 2
# Bit 0 returns to its tie-low cell and bit 1 moves to its tie-high cell. Synthesis feeds each bit to
# pins A2 and A3 of one cell of the read mux.
proc revision_bit {bit from to} {
    set from_net [[eco_pin u_ahb_slave.u_revision.u_bit${bit}_$from [expr {$from eq "low" ? "L" : "H"}]] getNet]
    set to_net [[eco_pin u_ahb_slave.u_revision.u_bit${bit}_$to [expr {$to eq "low" ? "L" : "H"}]] getNet]
    if {$from_net eq "NULL" || $to_net eq "NULL"} {
        error "revision bit $bit: a tie cell has no net"
    }
    set loads [eco_loads [$from_net getName]]
    set pins [lsort [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    if {[llength $pins] != 2 || [llength [lsort -unique [lmap pin $pins {file dirname $pin}]]] != 1} {
        error "revision bit $bit: the $from tie cell drives $pins, where synthesis gave two pins of one cell"
    }
    if {[llength [eco_loads [$to_net getName]]] != 0} {
        error "revision bit $bit: the $to tie cell drives a load already"
    }
    foreach pin $pins {
        eco_connect [file dirname $pin] [file tail $pin] [$to_net getName]
    }
}
revision_bit 0 high low
revision_bit 1 low high

# ANCHORS
# Beside the AND5 the taps of these nets meet its other pins' wiring, so they go to the inverter that
# drives the flag and to the scan input of the next flop.
eco_anchor _020931_ _062853_ Y
eco_anchor _008530_ u_tap_access.response_error\$_DFFE_PP_ SI
