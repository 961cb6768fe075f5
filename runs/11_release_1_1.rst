Run 11: release 1.1
===================

``make signoff SIGNOFF_ARGS=--release`` ran at commit 1dd49f7 from a clean clone with an empty
build folder, four threads in the flow and eight in sign-off. It built release 1.0 to GDS and its
views, signed it off, ran its own checks, then applied eco/clipped.patch to a copy, ran the ECO on
1.0's final database, and signed that off with its own checks. It took 82 minutes and exited 0.

Both sign-offs with the release bars::

    SIGNOFF PASS cobija_bf: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cobija_bf_eco1: 31 passed; not applicable: antenna, levels, faults

The ECO's own items in the second::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 3 changes
    PASS  rebuilt      3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       16 of 16 items passed

    cells_added 300  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 708

The own checks passed on each build: scan shift through the eight chains, unknown outputs after
reset, slice registers 0.000 um from their sites, the SLVT share (21.7% of 55,576 and of 55,876
cells), the floorplan check (1.0's stitched placement and the ECO's placed database), and the
read-back of the abstract, the GDS and both timing views. Every bad case failed with its
expected line: those of the abstract, GDS and Liberty checks on both builds, and those of the
scan shift and reset checks, which run on 1.0's netlists, once.

The final DEF and GDS of release 1.0 are byte for byte those of runs 07 to 09, and those of
release 1.1 are those of run 10, so the figures below are those runs' too:

============================  ==============  ==============
Figure                        1.0             1.1
============================  ==============  ==============
Setup slack, SS func          +80.6 ps        +80.6 ps
Setup slack, SS shift         +229.4 ps       +229.4 ps
Hold slack, FF                +7.9 ps         +7.9 ps
Clock skew                    25.4 ps         25.4 ps
Placed cells                  55,576          55,876
Cell area                     8,291.9 um2     8,317.0 um2
Power at the workload         61.13 mW        61.14 mW
IR drop, worst rail           1.57%           1.57%
Bench runs, mutants caught    11, 29 of 30    12, 29 of 30
Checks passed                 30              31 (frozen)
============================  ==============  ==============

The power and drop figures are estimates, because the SRAMs have typical-only views. Nothing
else went unjudged beyond what runs 09 and 10 list: antenna is not applicable on ASAP7, DRC
judged 69 of 342 windows, the timing views cover the functional mode only, and the three
CLIPPED registers are off the scan chains.

A clean clone of the same commit passed .ci/run with an empty HOME in 15 minutes, with the
function checks of the patched copy as a step of their own (``ci_eco_function``).
