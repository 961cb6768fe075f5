Run 20: the fabric reset ECO on release 2.0's layout
====================================================

Release 2.1 fixes the two misses of run 19 without a new layout. rtl/ stays release 2.0's, so
that make rebuilds 2.0's database, eco/fabric_reset.patch changes a copy of it, and eco/eco.mk
runs the steps below on 2.0's routed database, each with its own database. The run used the
working tree at commit 1bcebe2 with four threads in the router and eight in sign-off. The start
layout was rebuilt from an empty build folder first, and its four timing views and abstract came
out byte for byte those of views/2.0/, views/2.1/ (shift) and views/1.1/, so the start is run 18's
layout. Two whole sign-offs of signoff/cobija_bf_2_1.toml ran on the same build, the second with
``--record``.

The patch
---------

The copy's synthesis changes the next-state logic of 23 registers and adds no register.
eco/cones.py first holds every register, clock gate and memory input of the start layout equal
to 2.0's synthesis (9,394 points and 125 outputs, 7,168 random values each), then takes the new
cones (build/eco/edits.txt)::

    new registers: 0
    changed register inputs: 23
    cone cells: 105
    cells added: 105
    cells removed: 67
    leaf registers and ports: 62

The 23 are the 16 bits of DETECTIONS, PACKET_ERROR, det_ctrl's detection toggle, det_in's error
toggle, error flag and two hold-off bits, and tap_access's copy of ENABLE. The 67 removed cells
are the old next-state logic, which drives nothing once the D inputs move, and are the [frozen]
table's exceptions.

Steps
-----

========  ====================================================================================
Step      What it does and what it reported
========  ====================================================================================
import    removes the 67 dead cells and nets, adds the 105 cells, places each at the mean of
          its pins (five beside the port buffers that they load) and moves the 23 D inputs
place     legalizes the new cells with every start cell locked: mean move 0.66 um, largest
          13.6 um, no start cell moved; setup at SS -242.1 ps on the new cone from pk_tready
route     incremental global and detailed route of the changed nets: 0 violations, 0 antenna
          violations; setup at SS -146.8 ps on the router's extraction
repair    one slew repair on the synchronized fabric reset, which now reaches det_ctrl and
          det_in, and setup repair on global-route estimates (tools/README.rst): 8 cells
          resized and 2 buffers added, then detailed route again, 0 violations
fill      decaps and fillers in the gaps, routing checks: 0 violations; setup +23.7 ps at SS
          and hold +10.5 ps at FF on the extracted layout
========  ====================================================================================

runs/eco_patch_2_1.png (``make eco_picture``) shows the new cells: a cluster by the AHB slave's
counter at the west edge, and single cells along the paths from pk_tready, det_in and tap_access.

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed
    PASS  goals        5 of 5 items passed
        cells_moved 0 (at most 0)  cells_added 108 (at most 108)  nets_rerouted 279 (at most 356)
    PASS  faults       5 of 5 items passed
    SIGNOFF FAIL cobija_bf_2_1 (not signed off): 31 passed; failed: record

The first run failed only on record, as runs/signoff.csv had no row for the new configuration.
The second run recorded the figures and gave SIGNOFF PASS (excerpt below). The goals were set from
the ECO's own counts before the sign-off: the 105 cells of the cones and 3 repair buffers, and the
285 nets that the import adds, rewires or removes and the repair touches, plus a quarter for
neighbours that the router moves.

================================  ============  ============  =================================
Figure                            2.0 (run 18)  2.1 (run 20)  Source
================================  ============  ============  =================================
Setup slack, SS                   +31.0 ps      +30.5 ps      sign-off, pk_tready to pk_out
Hold slack, FF                    +10.5 ps      +10.5 ps      sign-off
Setup slack, shift mode, SS       n/a           +197.1 ps     sign-off
pk_tready to detection toggle,    n/a           +43.9 ps      sign-off's timing table
setup at SS
Port skew, clk, SS                n/a           8.5 ps        sign-off (at most 41.7)
Cell area                         8,543.1 um2   8,546.1 um2   sign-off
Placed cells                      57,934        57,975        SLVT share check
SLVT share                        12.1%         12.1%         own check
Power, workload                   68.78 mW      68.79 mW      sign-off, estimate
IR drop, worst rail               1.76%         1.76%         sign-off, estimate
================================  ============  ============  =================================

The worst setup class is still the pk_tready input, now at +30.5 ps, and ``make
timing_classes`` leaves no class under 30 ps. The bench passed all 12 runs on the copy's RTL and
at gate level on the synthesized and final netlists from three random starts and all ones. The
five faults were caught: the two mask mutants by run 4, fix_toggle_compute_reset by run 9,
fix_enable_kept by run 10 and the sticky CLIPPED by the peak units' bench.

The own checks passed on the ECO's build (``make eco_own_checks``): the ECO's bad cases, scan shift
through the eight chains of 2.0, unknown outputs after reset, slice registers 0.000 um from their
sites, the SLVT share and report, the floorplan check on the ECO's placed database, and the
read-back of the abstract, GDS and the four timing views, within 1.07 ps (SS) and 0.66 ps (FF).

Coverage and mutants
--------------------

Lines 1,014 of 1,014 and branches 557 of 557 were covered, against 100% and 99.8% (554 of 555) in
run 17. The patch adds two branch points, and lane.v:197 is now reached. Sign-off caught 29 of 30
mutants over all modules (96.7%, two more proved equivalent) and 18 of 20 in control logic (90%),
against 29 of 30 and 19 of 20 in run 17. We traced the three survivors in scratch copies, outside
the repository, with side-by-side simulations and the equivalence checker:

- fft_seq.v:226, the reset of capture_upper stuck at 0, as in run 17. The register then takes
  busy and phase during the reset too, so a reset in a pass, or the power-up, loads upper_1 once
  more. The next pass presents that word on lane_b at step 2, before it is captured. The
  butterfly of that step belongs to no group, and its result reaches the write data of both
  spectrum memories only in two cycles without a write. In bf_core every other port and every
  word written stayed equal, and the checker refuted the mutant at fft_seq in 8 s. No run at the
  block's ports can see it.
- peak_refine.v:78, the load of count_held on start inverted, as in run 17. The register then
  follows peak_count in every other cycle. peak_count holds from the end of a search to the end
  of the refinement that reads it, since det_ctrl begins a search only when nothing refines, and
  pk_out reads the count only at pk_load. A proof at a level of det_ctrl, peak_search,
  peak_refine and pk_out wired as in the top was undecided after 1,127 s, and a control with the
  load on done was refuted in 81 s.
- det_ctrl.v:68, new in this draw, bf_cal_done stuck at 0 in the hold term of calibrating.
  det_ctrl's calibrating then stays high after the first start, and it is read only together
  with bf_cal_done, which tap_seq gives once at the end of each calibration. The next start waits
  for bf_done at the end of the FFT, so the argument needs the whole engine. A proof at bf_core
  with det_ctrl was undecided after 1,075 s, and a control with calibrating cleared after one
  cycle was refuted in 132 s.

tb/pending lists the three.
