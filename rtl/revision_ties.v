// Metal-programmable revision field of ID.
module revision_ties (
    output wire [3:0] revision
);

    wire [3:0] unused_high;

    // Each bit has a tie-low cell of its own and an open tie-high cell beside it, so that a metal
    // change can move the bit from one to the other. Both carry keep, since synthesis removes a cell
    // that nothing reads.
    (* keep *) TIELOx1_ASAP7_75t_L u_bit0_low  (.L (revision[0]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_bit0_high (.H (unused_high[0]));
    (* keep *) TIELOx1_ASAP7_75t_L u_bit1_low  (.L (revision[1]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_bit1_high (.H (unused_high[1]));
    (* keep *) TIELOx1_ASAP7_75t_L u_bit2_low  (.L (revision[2]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_bit2_high (.H (unused_high[2]));
    (* keep *) TIELOx1_ASAP7_75t_L u_bit3_low  (.L (revision[3]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_bit3_high (.H (unused_high[3]));

endmodule
