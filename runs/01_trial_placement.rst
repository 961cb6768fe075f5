Run 01: trial netlist on the L floorplan, LANES 4
=================================================

The first full synthesis at LANES = 4 gave 39,132 cells, with 6,317 um2 of standard cells
(flops counted at their scan size) and 7,022 um2 of SRAM. At 53% this sized an L core of
25,438 um2: a die of 170.748 x 179.280 um with a notch of 51.246 x 71.820 um.

The flow ran through scan swap (8,030 flops), slice placement (1,600 registers on their sites),
timing-driven global placement and stitching.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Utilization at the start of placement  52.95%
Setup WNS / TNS at SS, placed          -117.8 ps / -10.24 ns
Same after stitching                   -130.7 ps / -13.6 ns
Hold, ideal clocks                     met
Routability estimate                   worst spot 117%, 1% of the die over 100%
=====================================  ==================

The worst paths ran through chains of FAx1 full adders in the lane multipliers and the
butterfly adders, about 230 ps each at SS. Placement seeds 1 to 3 spread WNS from -66 to
-130 ps. Run 03 acts on the cause.
