Runs
===  ====================================  ===================  ================  =================  ===============  ===  =============================
Run  Stage reached                         Setup WNS            TNS               Hold WNS           Overflow         DRC  Area, cells
===  ====================================  ===================  ================  =================  ===============  ===  =============================
01   global placement, stitched (LANES 4)  -130.7 ps            -13.6 ns          met, ideal clocks  117% worst spot  n/a  6,317 um2; 39,132 synthesized
02   global placement, stitched (4 and 5)  -204.7 / -115.4 ps   -18.3 / -11.1 ns  n/a                n/a              n/a  41,432 / 47,266 cells
03   global placement (LANES 5), 4 seeds   +15.9 to +28.6 ps    0                 n/a                n/a              n/a  53,882 cells
04   routed in a scratch copy, ECO         +0.2 ps extracted    0                 +10.3 ps           none             0    52,733 cells
05   mutation model of the RTL             n/a                  n/a               n/a                n/a              n/a  n/a
06   routed, GDS, whole sign-off           +80.6 ps (sign-off)  0                 +7.9 ps            none (171 soft)  0    8,292 um2; 55,576 cells
07   same layout, sign-off recorded        +80.6 ps (sign-off)  0                 +7.9 ps            none (171 soft)  0    8,292 um2; 55,576 cells
08   clean checkout, fixed outline         +80.6 ps (sign-off)  0                 +7.9 ps            none (171 soft)  0    8,292 um2; 55,576 cells
09   release 1.0, clean checkout           +80.6 ps (sign-off)  0                 +7.9 ps            none (171 soft)  0    8,292 um2; 55,576 cells
10   ECO 1 (CLIPPED) on 1.0, sign-off      +80.6 ps (sign-off)  0                 +7.9 ps            none (19 soft)   0    8,317 um2; 55,876 cells
11   releases 1.0 and 1.1, clean checkout  +80.6 ps (sign-off)  0                 +7.9 ps            none (19 soft)   0    8,317 um2; 55,876 cells
12   833 ps, first layout, timing only     +21.9 ps (sign-off)  0                 +8.3 ps            none             0    56,790 cells
13   833 ps, scan_en bound or not, flow    +20.8 / +19.8 ps     0                 +7.6 / +8.1 ps     none             0    57,632 / 59,726 cells
14   833 ps, 1.1's pins, whole sign-off    +20.3 ps (sign-off)  0                 +6.7 ps            none             0    8,505 um2; 57,632 cells
15   833 ps, every output buffer at pin    stopped at the tree  n/a               n/a                n/a              n/a  SLVT 42.6% after repair
16   833 ps, far buffers moved, stopped    +29.8 ps (sign-off)  0                 +4.4 ps            none             0    57,547 cells
17   833 ps, ECO stage, whole sign-off     +31.0 ps (sign-off)  0                 +10.5 ps           none             0    8,543 um2; 57,934 cells
18   release 2.0, clean checkout           +31.0 ps (sign-off)  0                 +10.5 ps           none             0    8,543 um2; 57,934 cells
19   bench, 2.0's RTL and fixed copy       n/a                  n/a               n/a                n/a              n/a  runs 9, 10 fail on 2.0's RTL
20   ECO 2, fabric reset, whole sign-off   +30.5 ps (sign-off)  0                 +10.5 ps           none             0    8,546 um2; 57,975 cells
21   releases 2.0, 2.1, clean checkout     +30.5 ps (sign-off)  0                 +10.5 ps           none             0    8,546 um2; 57,975 cells
22   2.2, gated memories, whole sign-off   +22.0 ps (sign-off)  0                 +10.1 ps           none             0    8,409 um2; 57,100 cells
23   2.2, recovery retries, recorded       +22.0 ps (sign-off)  0                 +11.0 ps           none             0    8,409 um2; 57,100 cells
24   release 2.2, clean checkout           +22.0 ps (sign-off)  0                 +11.0 ps           none             0    8,409 um2; 57,100 cells
25   2.3, spares, three layouts, partial   +22.7 ps (sign-off)  0                 +11.5 ps           none             0    8,488 um2; 57,561 cells
26   metal-only ECO trials on 2.3          +22.7 ps (sign-off)  0                 +11.5 ps           none             0    no cell changed
27   2.3, whole sign-off, recorded         +22.7 ps (sign-off)  0                 +11.5 ps           none             0    8,488 um2; 57,561 cells
28   release 2.3, clean checkout           +22.7 ps (sign-off)  0                 +11.5 ps           none             0    8,488 um2; 57,561 cells
29   2.4 change list trials on 2.3         +18.4 ps (sign-off)  0                 +11.6 ps           none             0    no cell changed; 47 nets
30   2.4, sign-off recorded, drc apart     +18.4 ps (sign-off)  0                 +11.6 ps           none             0    8,488 um2; 57,561 cells
31   releases 2.3, 2.4, clean checkout     +18.4 ps (sign-off)  0                 +11.6 ps           none             0    8,488 um2; 57,561 cells
32   2.3, 2.4, replaced machine, clean     +18.4 ps (sign-off)  0                 +11.6 ps           none             0    8,488 um2; 57,561 cells
33   first 2.5, metal ECO, recorded       +18.4 ps (sign-off)  0                 +11.6 ps           none             0    8,488 um2; 57,561 cells
34   first 2.5, clean checkout            +18.4 ps (sign-off)  0                 +11.6 ps           none             0    8,488 um2; 57,561 cells
35   2.5, both mends, recorded            +17.0 ps (sign-off)  0                 +11.6 ps           none             0    8,488 um2; 57,561 cells
36   release 2.5, clean checkout          +17.0 ps (sign-off)  0                 +11.6 ps           none             0    8,488 um2; 57,561 cells
37   2.6, fabric reset settling, recorded  +17.0 ps (sign-off)  0                 +11.6 ps           none             0    8,488 um2; 57,561 cells
38   release 2.6, clean checkout           +17.0 ps (sign-off)  0                 +11.6 ps           none             0    8,488 um2; 57,561 cells
===  ====================================  ===================  ================  =================  ===============  ===  =============================

Records: 01_trial_placement.rst, 02_lane_count.rst, 03_placement_closure.rst, 04_first_route.rst,
05_mutation_model.rst, 06_first_signoff.rst, 07_signoff_pass.rst, 08_fixed_outline.rst, 09_release.rst,
10_eco_clipped.rst, 11_release_1_1.rst, 12_grade_first_layout.rst, 13_scan_enable_bound.rst,
14_grade_signoff.rst, 15_all_output_buffers.rst, 16_far_output_buffers.rst, 17_grade_eco.rst,
18_release_2_0.rst, 19_reset_misses.rst, 20_fabric_reset_eco.rst, 21_release_2_1.rst,
22_power_release.rst, 23_power_release_record.rst, 24_release_2_2.rst, 25_spare_layout.rst,
26_metal_eco_trials.rst, 27_spare_release_record.rst, 28_release_2_3.rst,
29_clipped_metal_eco_trials.rst, 30_clipped_release_record.rst, 31_release_2_4.rst, 32_release_2_4_replaced_machine.rst,
33_fabric_ack_release_record.rst, 34_release_2_5.rst,
35_reset_handshakes_release_record.rst, 36_release_2_5.rst, 37_release_2_6.rst, 38_release_2_6.rst. Runs 12 to 38 are at 833 ps; in runs 12 and 13 the slacks are the flow's own, extracted, except where marked sign-off.

placement.png, placement_small.png, routed.png and spares.png are drawn by ``make pictures``
(flow/picture.py) from the final DEF of release 2.3 (run 27); spares.png shows the spare clusters
and the revision cells. Release 2.2's pictures, from run 23, stand at commit 4417f05. Release 2.0's pictures, from run 17, stand at commit
1e6c133. Release 1.0's pictures, from the
final DEF of run 08, stand at commit 518d907. eco_patch.png is drawn by ``make eco_picture`` at
commit 1dd49f7 from the ECO's final DEF of run 10 and shows the patch's cells. eco_patch_2_1.png
was drawn by ``make eco_picture`` at commit 1e6c133 from the final DEF of release 2.1's ECO (run
20). runs/power_2_1.txt is written by scripts/power_report.py from run 21's sign-off, and
runs/power_2_4.txt from run 32's sign-off of release 2.4, runs/power_2_5.txt from run 35's
sign-off of release 2.5, and
runs/22_timing_classes.txt by scripts/path_classes.py from run 22's against run 21's, and
runs/27_timing_classes.txt from run 27's against run 23's. signoff.csv
holds the figures that run 07 recorded for release 1.0 (cobija_bf), run 10 for the ECO
(cobija_bf_eco1), run 17 for release 2.0 (cobija_bf_1200), run 20 for release 2.1
(cobija_bf_2_1), run 23 for release 2.2 (cobija_bf_2_2), run 27 for release 2.3 (cobija_bf_2_3), run 30 for
release 2.4 (cobija_bf_2_4) and run 35 for release 2.5 (cobija_bf_2_5). metal_eco_2_4.png is drawn by ``make eco24_picture`` (flow/picture.py)
from release 2.4's final DEF (run 30) over release 2.3's and shows the spares used and the new
wiring. metal_eco_2_5.png is drawn by ``make eco25_picture`` from release 2.5's final DEF (run 35)
over release 2.4's. Excerpts of run 17's worst paths are in its record.
