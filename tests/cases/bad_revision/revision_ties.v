// Revision field of ID after a metal change that moves bit 0 to its tie-high cell (revision 1).
module revision_ties (
    output wire [3:0] revision
);

    wire       unused_low;
    wire [3:1] unused_high;

    (* keep *) TIELOx1_ASAP7_75t_L u_bit0_low  (.L (unused_low));
    (* keep *) TIEHIx1_ASAP7_75t_L u_bit0_high (.H (revision[0]));
    (* keep *) TIELOx1_ASAP7_75t_L u_bit1_low  (.L (revision[1]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_bit1_high (.H (unused_high[1]));
    (* keep *) TIELOx1_ASAP7_75t_L u_bit2_low  (.L (revision[2]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_bit2_high (.H (unused_high[2]));
    (* keep *) TIELOx1_ASAP7_75t_L u_bit3_low  (.L (revision[3]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_bit3_high (.H (unused_high[3]));

endmodule
