Run 04: first pass through the clock tree and routing
=====================================================

The back end ran on the placed LANES 5 database of run 03.

==================  ====================  ===========  =====================================
Stage               SS setup WNS / TNS    FF hold WNS  Notes
==================  ====================  ===========  =====================================
detail placement    -91.6 ps / -7.2 ns    -2.1 ps      before the tree; scan_en tree 12 levels
clock tree          -41.4 ps / -115 ns    +8.1 ps      TNS mostly scan_en enable pins
global route        -14.1 ps / -5.1 ns    +8.5 ps      no overflow
detailed route      stopped                            DRT-0073 on 834 memory pins
==================  ====================  ===========  =====================================

Detailed routing stopped at once because the memory pins had no access point. The causes,
each fixed in a scratch copy first:

- place_macro -exact left the memory pins off the M4 tracks.
- The memory grid added a second M6-M7 via array over the core grid's, with 1,380 V6 cut
  spacing markers.
- Detection pins touching the notch edge gave two markers a pin. Pins now end 0.1 um inside.
- chbuf0 and chbuf1 abutted, with one M4 spacing marker at the seam. They are now 1.08 um
  apart.

With these, the scratch copy routed with 0 router and 0 antenna markers. Extracted SS setup was
-2.3 ps (two scan_en endpoints), FF hold +6.3 ps, and the ECO stage took setup to +0.2 ps and
hold to +10.3 ps, rerouting 496 nets. Cells 52,733, 388.5 mm of wire.

The layout checks of sign-off (placement, grid, macros, routing) passed on that copy. Its
timing checks failed only on shift-mode hold from scan_en, -54 ps at SS: the shift SDC timed
the hclk-referenced scan_en budget into clk registers, whose tree is 117 ps later. The shift
SDC now cuts those cross-clock pairings as the flow SDC does.
