Run 03: placement timing at SS, LANES 5
=======================================

Placed timing was read at the slow corner with scan flops, clock gates, 5% OCV and the
30 ps uncertainty. Each run below tested one diagnosed cause.

===  ============================================  ============  ===============  =======  =====
Run  Change                                        Place WNS     Stitched WNS     Cells    SLVT
===  ============================================  ============  ===============  =======  =====
0    baseline                                      -111.3 ps     -115.4 ps        47,266   14.4%
1    FAx1 barred in synthesis                      +5.6 ps       -142.3 ps        55,631   6.2%
2    scan_en timed per clock, lane 4 slices        0 to -70.6    +5.2 to -80.2    53,884   4.7%
3    repair_design after global placement          +27.2 to -24  +5.2 to -80.2    54,060   4.7%
4    placement density 0.70 (rejected)             +18.7 to -76  -77 to -127      54,000   4.5%
5    fence for the lane logic (rejected)           -224 to -316                   55,400   5%
6    partial blockage west of S0                   +15.9 to +28  -39 to -105      53,882   4.2%
===  ============================================  ============  ===============  =======  =====

Ranges are over placement seeds 1 to 4.

- Six FAx1 cells in a row cost about 490 ps on the multiplier path. Barring the cell brought
  placed WNS from -111 ps to about 0, for 11% more cell area.
- scan_en had been timed against the hclk budget into clk registers through the 943 ps
  crossing bound, which left 343 ps for a tree to about 8,500 pins. scan_en is held at 0 in
  func and changes only while the shift clocks are stopped, so the flow SDC cuts only its
  cross-clock pairings.
- In every seed 1,800 to 2,900 cells of one lane's multiplier were placed west of or below S0,
  with wires ten times the register distance. A 20% partial blockage on that strip during
  global placement alone cured it.
- The misses left after stitching all start at the last flop of a chain driving scan_out over
  about 44 um. The port buffers of detail placement clear them (+21 to +29 ps).

Kept: runs 1, 2, 3 and 6. Utilization at the start of placement is 52.97%.
