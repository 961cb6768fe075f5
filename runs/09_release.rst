Run 09: release 1.0
===================

``make signoff SIGNOFF_ARGS=--release`` ran at commit 518d907 from a clean clone with an empty
build folder, four threads in the flow and eight in sign-off. It took 40 minutes and exited 0.
This record first said that the commit is tagged v1.0. The tag was made only in the working
copy where the run was prepared, and the repository carries commits alone, so no tag v1.0 exists.
The release is named by its commit, 518d907, in the README's release table. The sentence was
corrected with release 2.0, once the review of release 1.1 found the tag missing.

Since run 08 the hand-off changed, and the layout did not:

- The abstract is the project's own writer. It draws the L by obstructions on M1 to M7, leaves
  the notch free and every pin clear, and gives the M7 straps as supply pins.
- OpenROAD extracts the hand-off parasitics from the final DEF, as sign-off does, and the timing
  views are written on them with the inputs of a gate timed one by one.
- The abstract and both timing views are committed in views/ and listed under [[rebuilt]].
- The own checks read the abstract, the GDS and the timing views back.

Sign-off with the release bars::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cobija_bf: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks of the same build (the Liberty check prints PASS for each corner after its
table, and the slice report ends with its summary)::

    check_abstract: PASS (0 failed) on build/handoff/cobija_bf.lef, 72953 bytes
    check_gds: PASS (0 failed) on build/handoff/cobija_bf.gds
    PASS scan shift: 8 chains, 1280 cycles, 3 run(s), 38 s
    PASS x after reset: build/flow/final.v
    PASS slvt_share 21.7% of 55576 cells (at most 32%): LVT 6660, RVT 36883, SLVT 12033
    check_floorplan: PASS (0 failed) on build/flow/6_scan_stitch.def
    worst distance       0.000 um
    over 2.0 um           0

After the run, ``make utilization`` on the same build read 52.94% at the start of placement, and
the SLVT share of the stitched placement was 4.8% (21.7% after routing and repair).

Each bad abstract, bad layout, bad Liberty view, bad scan netlist and bad reset netlist failed
with its expected line. The final DEF, netlist and GDS are byte for byte those of runs 07 and
08, so every sign-off figure is unchanged:

============================  ==============  ==============
Figure                        Run 08          Run 09
============================  ==============  ==============
Setup slack, SS func          +80.6 ps        +80.6 ps
Setup slack, SS shift         +229.4 ps       +229.4 ps
Hold slack, FF                +7.9 ps         +7.9 ps
Placed cells                  55,576          55,576
Die area (bounding box)       33,828 um2      33,828 um2
Power at the workload         61.1 mW         61.1 mW
IR drop, worst rail           1.57%           1.57%
Checks passed                 29              30 (rebuilt)
============================  ==============  ==============

Trials for the integration notes
--------------------------------

Two trials on the same layout, outside the flow, set figures in doc/integration.rst.

- Feed pitch. Sign-off's drop analysis ran again (``--only ir``) with the chip's M8 straps of
  each net 80 um apart instead of 40 (scripts/feed_points.py --pitch 80)::

      PASS  drop/VDD: 2.1249 % (at most 3), 14.9 mV at u_chbuf1.u_macro (148.058, 47.088)
      FAIL  drop/VSS: 6.3344 % (at most 3), 44.3 mV at memory_clock4433 (104.004, 186.3)

  The last VSS strap then lies 58 um below the north edge. The notes ask for 40 um or finer.
- Pin access. The abstract was placed in a 240 x 240 um scratch chip, and nine nets were routed
  to pins on every edge by the router and by OpenROAD. With the block's abstract, both routed all
  nine with no violation. Without DESIGNRULEWIDTH on the obstructions, or with the pins laid over
  one obstruction that covers the whole layer, the router left 18 and 6 violations, and OpenROAD
  found no access point on one pin. With tracks that did not line up with the block's pin grid, no pin had an access point.
  The script of this trial is not kept in the repository.

What was not judged
-------------------

Antenna (the kit has no antenna rules), DRC outside the 69 of 342 windows that the deck sampled,
and power and drop beyond the estimates that the typical-only SRAM views and the stated SRAM
powers allow. The timing views hold the functional mode only, and the Liberty check compares
them with the router's timing of the block in sign-off's conditions, which matched the port
paths printed by sign-off within 3.8 ps on the layout of run 07; sign-off itself prints only the
fifteen worst paths of a corner. TT, pulse widths and the views' transition limits were not
compared.
