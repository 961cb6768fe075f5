Run 13: scan_en in the flow's SDC
=================================

With release 1.1's pins, the flow ran twice at 833 ps from the same sources: once with the flow's
SDC as committed, which bounds scan_en at two compute periods (1,666 ps) from the port, and once
with that bound taken out, so that scan_en is timed into every enable pin within the compute
clock's 30% budget, as in release 1.x. Both runs were judged at placement and on global routes
and then routed.

==============================================  ================  ================
Figure                                          Bound (kept)      No bound
==============================================  ================  ================
WNS at SS, placement                            met               -498.9 ps
WNS at SS, scan stitching                       -99.9 ps          -538.4 ps
Cells resized by the repair after the tree      51,863            126,158
SLVT share after placement repair               5.7%              7.8%
SLVT share after port buffers                   6.3%              8.4%
SLVT share after the repair after the tree      12.2%             12.2%
SLVT share after the repair on global routes    15.5%             21.7%
Cells after routing                             57,632            59,726
scan_en tree                                    14 levels, 42     12 levels, 64
                                                loads at most     loads at most
WNS at SS, global routes                        +14.5 ps          +11.4 ps
Extracted, SS setup / FF hold                   +20.8 / +7.6 ps   +19.8 / +8.1 ps
==============================================  ================  ================

Without the bound, placement sees scan_en's unbuffered net into about 8,500 enable pins as the
worst class by far (-498.9 ps), and the repairs spend about 2,100 cells and 4,000 SLVT cells on a
signal that is held at 0 in functional mode and has 7 ns in shift. Both layouts meet timing, so
the bound is kept for the SLVT share and the cells that it saves, and it is no mode's
requirement: sign-off times scan_en in its shift mode only.

With the bound, the -99.9 ps at scan stitching is a lane's operand register driving 29 fF with a
459 ps slew before the port buffers and the electrical repair of the next stage
(6_scan_stitch.timing.rpt, which the stitch stage now writes)::

    u_bf_core.lanes[1].u_lane.operand_a[7]$_DFF_P_/QN   29.443 fF  459.530 ps slew  263.914 ps
    ...
    u_bf_core.lanes[1].u_lane.butterfly_1[10]$_DFFE_PP_/D                         860.496 ps
    -99.937   slack (VIOLATED)

The run without the bound was made in its own build folder with a copy of the flow's SDC less
the bound, and is not part of the repository. The run with the bound is the layout that run 14
signed off.
