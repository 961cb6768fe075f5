Run 10: ECO 1, CLIPPED on release 1.0's layout
==============================================

Release 1.1 adds CLIPPED on pk_tdata[57]. Release 1.0 was already with chip integration, so the
change went in as an ECO on its routed database rather than as a new implementation. The frozen
sources stay as they are, eco/clipped.patch changes a copy of them, and eco/eco.mk runs the steps
below. Each step is a script with its own database. The run used the working tree at commit
7fc4de6, four threads in the router and eight in sign-off, and recorded the ECO configuration's
figures in runs/signoff.csv (``signoff run signoff/cobija_bf_eco1.toml --record``).

The patch
---------

Synthesis of the patched copy keeps every register name, so the new registers are those of the
new netlist that the start database lacks. eco/cones.py finds them, finds the outputs whose cone
reaches one of them, and walks their fan-in cones back to registers and ports of the start
database (build/eco/edits.txt)::

    new registers: 3
      u_bf_core.u_gather.clipped$_DFFE_PP_
      u_det_ctrl.pk_load_clipped$_DFFE_PP_
      u_pk_out.packet_clipped$_DFFE_PP_
    changed outputs: 1
      pk_tdata[57]
    cone cells: 297
    cells added: 300
    leaf registers and ports: 290

Most of the cone is the clamp test of the ten rounded calibration parts (27 accumulator bits each)
and the OR that gathers it: 117 inverters, 145 AND and OR gates of two to five inputs, 26 other
gates, 3 buffers, and the three registers (72 LVT, 122 RVT, 106 SLVT). The cone is copied from
the new netlist, not shared with the existing rounding logic. No cell is removed: the port
buffer of pk_tdata[57] stays and its input moves from the tie net to the new inverter.

Steps
-----

========  ====================================================================================
Step      What it does and what it reported
========  ====================================================================================
import    adds the 300 cells and 300 nets, places each cell at the mean of the pins it
          connects to, and hangs each new register on the leaf net of the nearest register
          on the ungated clock (3.8, 7.6 and 4.5 um away); 593 nets changed
place     legalizes the new cells with every start cell locked: mean move 1.73 um, largest
          9.56 um, no start cell moved
route     incremental global route of the 593 changed nets, which first left an overflow of
          119 and then rerouted nets around it, ending with 19 gcell edges over the adjusted
          capacity but with free tracks; detailed routing around the wires of the start
          database: 0 violations, 0 antenna violations
repair    extraction, then design, setup and hold repair limited to the new cells: nothing to
          repair (setup +72.0 ps at SS, hold +7.9 ps at FF on the router's extraction)
fill      decaps and fillers in every gap as in 1.0, routing checks: 0 violations
========  ====================================================================================

The first repair used the flow's hold margin of 8 ps. It padded release 1.0's narrowest scan
hop (+7.9 ps at FF), which sign-off had accepted, with 266 hold buffers, and a margin of zero
still added 5. The step now repairs only real misses (a margin just under zero) and left the
layout unchanged.

What moved and what was rerouted
--------------------------------

Sign-off's frozen check compared the final layout with 1.0's final DEF::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 3 changes
    PASS  goals        5 of 5 items passed

    cells_added 300  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 708

runs/eco_patch.png shows where the new cells went: most of them in a column between the lane
array and S1, and the three registers near S1's west edge.

Of the 708 rerouted nets, 300 are new and 293 are start nets that gained or lost a pin (290
leaf registers and ports, two clock leaf nets and the tie net). The other 115 are neighbours that
the routers moved to make way (the global router around its first overflow), among them two clock
leaf nets and one clock net above the leaves. The ports, pins, outline and clock tree cells are those of 1.0.

Timing
------

================================  ============  ============  =================================
Figure                            1.0 (run 09)  1.1 (run 10)  Source
================================  ============  ============  =================================
Setup slack, SS                   +80.6 ps      +80.6 ps      sign-off
Hold slack, FF                    +7.9 ps       +7.9 ps       sign-off
Setup slack, shift mode, SS       +229.4 ps     +229.4 ps     sign-off
Clock skew                        25.4 ps       25.4 ps       sign-off
Lane 4 accumulator to gather's    n/a           +124.6 ps     the router's extraction, fill
flag, setup at SS                                             step
pk_tdata[57] clock-to-output,     n/a           +99.2 ps      port check of the Liberty check
setup at SS
gather's flag to det_ctrl's       n/a           +40.0 ps      the router's extraction, fill
copy, hold at FF                                              step
Cell area                         8,291.9 um2   8,317.0 um2   sign-off
Placed cells                      55,576        55,876        sign-off
Power, workload                   61.13 mW      61.14 mW      sign-off, estimate
IR drop, worst rail               1.57%         1.57%         sign-off, estimate
================================  ============  ============  =================================

The worst paths of the block are those of 1.0: det_tvalid to chbuf_wdata at SS for setup, and
scan hops in the peak search at FF for hold. None of the new paths is among the fifteen that
sign-off prints. The clock-to-output arc of pk_tdata[57] is about 72 ps longer than that of
pk_tdata[56] at SS, because the register drives the pin through an inverter and 1.0's port
buffer; it still leaves 99 ps of the port budget.

The rest of the sign-off passed as for 1.0 (30 checks, SIGNOFF PASS cobija_bf_eco1, with
antenna, levels and faults not applicable and the record written). The bench on the patched
copy has twelve runs, run 12 new, and passed with 100% of lines and 99.8% of branches covered
and 29 of 30 and 19 of 20 mutants caught. The own checks passed on the ECO's build: scan shift
through the eight chains of 1.0, unknown outputs after reset, slice registers 0.000 um from their
sites, SLVT share 21.7% of 55,876 cells, the floorplan check on the placed ECO database, and the
read-back of the abstract, GDS and timing views. The abstract is byte for byte 1.0's.

Not checked
-----------

- The three new registers are off the scan chains. Their cones hold 300 cells with about 1,090
  pins, so about 2,200 stuck-at faults (0.5% of the block's) are left to the functional test.
- gather's mask of lanes 2 to 4 in group 38 is not exercised by the RTL bench, which cannot
  write the tap words that those lanes read, and hand-made mutants of the mask survive it
  (tb/README.rst in the patched copy). Sign-off's gate-level runs start the memories at random
  and at all ones, and they do exercise it. ``make eco_mask_probe`` synthesizes the patched copy
  without the mask (eco/probe_mask.patch) and runs them on that netlist. Eleven of the twelve
  runs failed, ten of them from both random starts and from all ones, for example::

      BENCH FAIL TUSER b001 beat 0: got 0200d62804020393 (... CLIPPED),
      expected 0000d62804020393
- The bench resets a clipped detection while its packet waits and during its FFT. Resets mid
  calibration, during the search and in the cycle of pk_load were not run.
- model/test_model.py of 1.0 fails on the bad_* case folders (112 passed, 1 failed). The patched
  copy's version skips them and passes (224 passed). The frozen model is left as it is.
