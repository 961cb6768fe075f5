# The fabric reset's settling time and revision 3 (release 2.6), on release 2.5's routed layout, as the
# plan's section "Two fabric resets by metal" gives them. Nets of the base layout are named by the
# netlist.

# BASE NETS
# Each is checked against the pin that the plan reads it from.
proc base_net {name inst pin} {
    set net [[eco_pin $inst $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $name} {
        error "$inst/$pin is not on $name"
    }
    return $name
}
set fabric_reset_n [base_net net4606 input4606 Y]             ;# hresetn
set fabric_ack_n [base_net _008513_ u_ahb_slave.u_fabric_ack_sync.stage2\$_DFF_P_ QN]
base_net _008513_ _072807_ A1                                 ;# the flag's hold term
base_net _030840_ _072807_ Y
base_net _030840_ u_ahb_slave.fabric_reset_seen\$_SDFFE_PP1P_ D
base_net $fabric_reset_n _072765_ C                           ;# reset_ack's D, no fabric reset
base_net _030798_ _072765_ Y
base_net _030798_ u_ahb_slave.reset_ack\$_SDFF_PP0_ D

proc gate {name pins} {
    eco_spare_named $name
    foreach {pin net} $pins {
        if {[[ord::get_db_block] findNet $net] eq "NULL"} {
            eco_new_net $net
        }
        eco_connect $name $pin $net
    }
}

# RESET HISTORY
# hresetn at the last three hclk edges, in spare flops of clusters 03 and 11. Each flop holds the
# history bit itself, so an inverter joins each QN to the next D. hresetn reaches the first flop
# through the cluster's XOR2, its B pin left on the tie-low net, because straight from the port's
# buffer it held by 0.9 ps at FF.
gate spare_03_xor2x2_1 [list A $fabric_reset_n Y reset_history_in]
gate spare_03_hclk_dffhqnx1_1 [list D reset_history_in QN reset_history_0_n]
gate spare_03_invx2_1 [list A reset_history_0_n Y reset_history_0]
gate spare_03_hclk_dffhqnx1_2 [list D reset_history_0 QN reset_history_1_n]
gate spare_03_invx2_2 [list A reset_history_1_n Y reset_history_1]
gate spare_11_hclk_dffhqnx1_1 [list D reset_history_1 QN reset_history_2_n]

# SETTLED
# The AO22 is an AND2, its B pair left on the cluster's tie-low net.
gate spare_03_nand2x1_1 [list A reset_history_0 B reset_history_1 Y reset_history_01_n]
gate spare_03_nor2x1_1 [list A reset_history_01_n B reset_history_2_n Y reset_history_high]
gate spare_03_ao22x1_2 [list A1 reset_history_high A2 $fabric_reset_n Y fabric_reset_settled]

# reset_ack is given only once the fabric reset has settled.
eco_connect _072765_ C fabric_reset_settled

# THE FLAG'S HOLD TERM
# The AO21 before fabric_reset_seen holds the flag while the synchronized acknowledge is low. It now
# holds it also while the history is not high, so that an acknowledge seen within three edges of a
# fabric reset is not taken. Cluster 04 has no free inverter left, and its AOI22 with both A pins on
# the acknowledge closed a ring on M1, so the inverter is cluster 12's.
gate spare_12_invx2_1 [list A $fabric_ack_n Y fabric_ack_high]
gate spare_04_nand2x1_2 [list A fabric_ack_high B reset_history_high Y fabric_flag_held]
eco_connect _072807_ A1 fabric_flag_held

# REVISION 3
# Bit 0 moves back to its tie-high cell, beside bit 1. Synthesis feeds each bit to pins A2 and A3 of
# one cell of the read mux.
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
revision_bit 0 low high

# ANCHORS
# Beside the AO33 and the AND4 the taps of these nets meet the wiring of their other pins, so they
# go to their drivers.
eco_anchor $fabric_reset_n input4606 Y
eco_anchor $fabric_ack_n u_ahb_slave.u_fabric_ack_sync.stage2\$_DFF_P_ QN
