# STATUS.CLIPPED and revision 1 (release 2.4) from spares of the base layout, as the plan's
# section "STATUS.CLIPPED by metal" gives them. Nets of the base layout are named by the netlist.

# BASE NETS
# Each is checked against the pin that the plan reads it from.
proc base_net {name inst pin} {
    set net [[eco_pin $inst $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $name} {
        error "$inst/$pin is not on $name"
    }
    return $name
}
set last_beat_n [base_net _040402_ _082372_ Y]                ;# not pk_tvalid, pk_tready and pk_tlast
set clipped_n [base_net net6726 hold7122 Y]                   ;# pk_tdata[57], inverted
set toggle_kept [base_net net328 _082373_ A1]                 ;# not the synchronized fabric reset
set reset_mask [base_net _020976_ _062898_ Y]                 ;# fabric_reset_seen or fabric_ack_sync
set status_row [base_net _020943_ _062865_ Y]                 ;# phase_register[2] low, not MEMORY_DONE
set register_bit1 [base_net _020608_ _062518_ Y]              ;# phase_register[1]
set register_bit0 [base_net _020607_ _062517_ Y]              ;# phase_register[0]
set register_write [base_net _020953_ remap5168 Y]
set write_bit3 [base_net net4637 input4637 Y]                 ;# hwdata[3]
set fabric_reset_n [base_net net4606 input4606 Y]             ;# hresetn
set read_bit3 [base_net net4682 output4682 A]                ;# hrdata[3] before its port buffer

proc gate {name pins} {
    eco_spare_named $name
    foreach {pin net} $pins {
        if {[[ord::get_db_block] findNet $net] eq "NULL"} {
            eco_new_net $net
        }
        eco_connect $name $pin $net
    }
}

# CLK SIDE
# The toggle flips with the last beat of a clipped packet and clears with the detection toggle. The
# last beat comes late from pk_tready, so it only selects between the toggle's two next values, in
# the AOI22 before D. Its INVx2 gains one pin only, since it drives detection_toggle's path too, and
# a NOR2 with both inputs on the spare inverter's output gives the other polarity.
gate spare_48_invx2_2 [list A $last_beat_n Y clipped_last_beat]
gate spare_48_nor2x1_1 [list A clipped_last_beat B clipped_last_beat Y clipped_last_beat_n]
gate spare_48_invx2_1 [list A clipped_toggle_n Y clipped_toggle]
gate spare_48_xor2x2_1 [list A clipped_toggle_n B $clipped_n Y clipped_toggle_flip]
gate spare_48_nand2x1_1 [list A $toggle_kept B clipped_toggle_flip Y clipped_flip_n]
gate spare_48_nand2x1_2 [list A $toggle_kept B clipped_toggle Y clipped_hold_n]
gate spare_48_aoi22x1_1 [list A1 clipped_last_beat A2 clipped_flip_n B1 clipped_last_beat_n \
    B2 clipped_hold_n Y clipped_toggle_next]
gate spare_48_dffhqnx1_1 [list D clipped_toggle_next QN clipped_toggle_n]

# CROSSING
# Two BUFx4 drive the 150 um to the synchronizer.
gate spare_48_bufx4_1 [list A clipped_toggle Y clipped_cross_0]
gate spare_29_bufx4_1 [list A clipped_cross_0 Y clipped_cross_1]

# SYNCHRONIZER AND EDGE
# The inverters after the stages keep every register at the RTL's polarity, as the flops have QN
# only.
gate spare_12_hclk_dffhqnx1_1 [list D clipped_cross_1 QN clipped_stage1_n]
gate spare_12_invx2_2 [list A clipped_stage1_n Y clipped_stage1]
gate spare_12_hclk_dffhqnx1_2 [list D clipped_stage1 QN clipped_sync_n]
gate spare_04_invx2_1 [list A clipped_sync_n Y clipped_sync]
gate spare_04_hclk_dffhqnx1_1 [list D clipped_sync QN clipped_previous_n]
gate spare_04_xor2x2_1 [list A clipped_sync B clipped_previous_n Y clipped_same]
gate spare_04_nor2x1_1 [list A clipped_same B $reset_mask Y clipped_event]

# STATUS DECODE
gate spare_04_nand2x1_1 [list A $status_row B $register_bit1 Y status_select_n]
gate spare_04_nor2x1_2 [list A status_select_n B $register_bit0 Y status_select]
gate spare_03_ao22x1_1 [list A1 $register_write A2 $write_bit3 Y clipped_write_one]

# STICKY REGISTER
# Set wins over the clear of the same cycle, and hresetn clears it.
gate spare_04_aoi21x1_1 [list A1 status_select A2 clipped_write_one B status_clipped_n Y clipped_kept]
gate spare_04_ao22x1_1 [list A1 clipped_event A2 $fabric_reset_n B1 clipped_kept B2 $fabric_reset_n \
    Y status_clipped_next]
gate spare_04_hclk_dffhqnx1_2 [list D status_clipped_next QN status_clipped_n]

# READ DATA
# The AO22 takes over the read mux's output net, whose wiring to the port buffer runs on M4, and the
# read mux drives the AO22 on a new net.
eco_new_net read_bit3_register
eco_connect _062992_ Y read_bit3_register
gate spare_04_invx2_2 [list A status_clipped_n Y status_clipped]
gate spare_04_ao22x1_2 [list A1 read_bit3_register A2 read_bit3_register B1 status_select B2 status_clipped \
    Y $read_bit3]

# REVISION 1
source [file join [file dirname [info script]] revision_bit0.tcl]

# ANCHORS
# The nearest old pins of these nets lie where the tap's route meets other wiring or a second tap
# on the same cell, so their taps go to the driver or to a load beside it.
eco_anchor _020608_ _062518_ Y
eco_anchor _020607_ _062517_ Y
eco_anchor net4606 _073297_ C
eco_anchor net328 _072935_ A
