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
===  ====================================  ===================  ================  =================  ===============  ===  =============================

Records: 01_trial_placement.rst, 02_lane_count.rst, 03_placement_closure.rst, 04_first_route.rst,
05_mutation_model.rst, 06_first_signoff.rst, 07_signoff_pass.rst, 08_fixed_outline.rst, 09_release.rst,
10_eco_clipped.rst, 11_release_1_1.rst. placement.png,
placement_small.png and routed.png are drawn by ``make pictures`` (flow/picture.py) from the
final DEF of run 08, which equals that of runs 06, 07 and 09. eco_patch.png is drawn by
``make eco_picture`` from the ECO's final DEF of run 10 and shows the patch's cells. signoff.csv holds the figures that
run 07 recorded for release 1.0 (cobija_bf) and run 10 for the ECO (cobija_bf_eco1).
