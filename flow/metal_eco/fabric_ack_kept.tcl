# The fabric reset's acknowledge kept through a compute reset, the compute reset flag held off an old
# acknowledge, and revision 2 (release 2.5), on release 2.4's routed layout, as the plan's section
# "The reset handshakes by metal" gives them.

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
# cannot be reached without a short between its B and Y, so an OAI21 whose A2 stays on its tie-low
# net makes the second NAND. The first NOR2 and the other order of the NAND2's inputs left a V1 corner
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
eco_connect $pair_second B _008530_
eco_connect $pair_second Y fabric_ack_channel_idle_n
eco_connect $join A fabric_ack_flag_idle_n
eco_connect $join B fabric_ack_channel_idle_n
eco_connect $join Y fabric_ack_next
eco_connect u_tap_access.fabric_reset_ack\$_DFF_P_ D fabric_ack_next

# COMPUTE RESET FLAG
# A compute reset that comes after the flag has fallen but while its acknowledge is still high is held
# pending, and raises the flag only once the acknowledge is low. The AO221 before the flag takes the
# compute reset on C, which moves to (reset or pending) and no acknowledge, or the flag and the reset.
# Memory requests are refused while the flag or the pending reset is set, in the NOR2 that forms no
# (busy or flag). Inputs left on the tie-low net make the AOI22 and the OAI21 NAND2s and the second
# AO22 an AND2, since spare_12_nand2x1_1 cannot be reached without a short between its B and Y.
base_pin u_tap_access.compute_reset_seen\$_DFFE_PP_ D _031145_
base_pin u_tap_access.compute_reset_seen\$_DFFE_PP_ QN _008527_     ;# not the flag
base_pin _062849_ Y _020927_                                ;# the flag
base_pin _073116_ Y _031145_
base_pin _073116_ C net4809                                 ;# the compute reset
base_pin _073116_ B2 _008632_                               ;# no synchronized reset acknowledge
base_pin _062908_ B _020927_

set pending_flop [eco_spare_named spare_12_dffhqnx1_1]
set reset_or_pending [eco_spare_named spare_12_aoi22x1_1]
set flag_set [eco_spare_named spare_12_ao22x1_2]
set unanswered [eco_spare_named spare_12_nor2x1_1]
set pending_next [eco_spare_named spare_12_ao22x1_1]
set held [eco_spare_named spare_04_oai21x1_1]
eco_new_net reset_pending_next
eco_new_net reset_pending_n
eco_new_net reset_or_pending
eco_new_net reset_flag_set
eco_new_net reset_ack_unanswered
eco_new_net reset_held
eco_connect $reset_or_pending A1 net4146
eco_connect $reset_or_pending A2 reset_pending_n
eco_connect $reset_or_pending Y reset_or_pending
eco_connect $flag_set A1 reset_or_pending
eco_connect $flag_set A2 _008632_
eco_connect $flag_set B1 _020927_
eco_connect $flag_set B2 net4809
eco_connect $flag_set Y reset_flag_set
eco_connect _073116_ C reset_flag_set
eco_connect $unanswered A _008632_
eco_connect $unanswered B _020927_
eco_connect $unanswered Y reset_ack_unanswered
eco_connect $pending_next A1 reset_or_pending
eco_connect $pending_next A2 reset_ack_unanswered
eco_connect $pending_next Y reset_pending_next
eco_connect $pending_flop D reset_pending_next
eco_connect $pending_flop QN reset_pending_n
eco_connect $held A2 _008527_
eco_connect $held B reset_pending_n
eco_connect $held Y reset_held
eco_connect _062908_ B reset_held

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

# ANCHORS
# Beside the AO221 the taps of these nets meet the wiring of its other pins, so they go to their
# drivers.
eco_anchor _008632_ u_tap_access.u_reset_ack_sync.stage2\$_DFF_P_ QN
eco_anchor _020927_ _062849_ Y
