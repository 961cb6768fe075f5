VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cobija_bf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 0 ) ( 200000 120000 ) ( 140000 120000 ) ( 140000 200000 ) ( 0 200000 ) ;
ROW row_50 asap7sc7p5t 2160 50220 N DO 3620 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_spec0.u_macro fakeram_256x128 + FIXED ( 20000 40000 ) N ;
    - u_spec1.u_macro fakeram_256x128 + FIXED ( 100000 40000 ) N ;
    - u_tapmem0.u_macro fakeram_256x64 + FIXED ( 20000 150000 ) E ;
    - u_chbuf0.u_macro fakeram_256x64 + FIXED ( 150000 20000 ) FN ;
    - u_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
    - u_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 117000 50220 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 180000 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 100000 ) N ;
    - det_tvalid + NET det_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 60000 0 ) N ;
    - pk_tdata[0] + NET pk_tdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 50000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -300 ) ( 12 0 ) + PLACED ( 50000 200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 70000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 80000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 200000 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_flop_a CLK ) ;
    - hclk ( PIN hclk ) ( u_flop_b CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SI ) ;
    - chain_link ( u_flop_a QN ) ( u_flop_b SI ) ;
    - scan_out[0] ( u_flop_b QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
