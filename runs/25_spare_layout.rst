Run 25: first layouts of release 2.3, spare clusters and revision cells
=======================================================================

Release 2.3 is a new layout from rtl/ with the revision field of ID (rtl/revision_ties.v) and the
spare stage (flow/spares.tcl, 6_1_spares) after scan stitching. The whole flow ran three times
with four threads, each from synthesis, and the third layout was judged by sign-off's logic,
layout, decks and timing groups (``signoff run --only logic,layout,decks,timing``). The bench,
its coverage and mutants were run apart (below), and the project groups were not run.

=========  ==============================================================================
Layout     Change
=========  ==============================================================================
A          the spare stage with one AO22 a cluster, the revision pairs legalized freely
B          A with the shift SDC's first hold exception for scan_en (``-through`` its port)
C          the review's fixes (rows 63, 65, 66): revision cells, nets and readers kept from
           the floorplan on, each pair abutted with its reader in one row, a second AO22 a
           cluster and 18 tied pins a tie cell
=========  ==============================================================================

Layout A: hold into the memory clock gates in shift
---------------------------------------------------

The recovery stage timed both modes on A and found shift hold at FF negative before any swap::

    before: setup WNS at SS 19.2 ps in func, 177.6 ps in shift
    before: hold WNS at FF 10.1 ps in func, -15.7 ps in shift

The path is scan_en's fabric-clock budget into the enable of u_spec0_gate (and u_tapmem0_gate at
-0.4 ps), whose clock arrives 75 ps after the fabric clock's::

    Startpoint: scan_en (input port clocked by hclk)
    Endpoint: u_spec0_gate.u_icg (rising clock gating-check end-point clocked by clk)
        37.077 clock network delay (propagated)
        88.798 data arrival time at u_spec0_gate.u_icg/ENA
       111.765 clock network delay at CLK, 8.000 uncertainty, -14.923 library hold time
       -16.044 slack (VIOLATED)

The shift SDC already took this budget's hold check off the compute registers' SE pins, because
scan_en changes only while the shift clocks stand still. The memory gates' enables, added in 2.2,
hold !scan_en and were not covered. Release 2.2 passed this check at +10.1 ps by placement alone.
Layout B covered them with ``-through [get_ports scan_en]``, which the router's timer matched
(shift hold +12.2 ps). In C's sign-off the exceptions check failed it::

    fail paths: 1 of 15 exceptions match no path in any mode: set_false_path at constraints/cobija_bf_shift.sdc:83

because OpenSTA matches no path through the start port. The exception now names the eight gates'
ENA pins beside the SE pins (commit c238e38). OpenSTA reports the eight paths that it covers, all
met on C's layout without it (+16.1 ps at u_spec0_gate to +263.6 ps at u_tapmem1_gate).

Layouts A and B: revision nets split, pairs across rows
-------------------------------------------------------

The review (rows 63 and 65) found that placement's repair had split each revision bit's tie net
before the spare stage kept it, and that legalization put two pairs across rows. The spare report,
given the checks of those rows, fails on B::

    FAIL revision (the final netlist): bit 0: _072610_ A2 reads the bit in the synthesized netlist but is not on net _020223_ of u_ahb_slave.u_revision.u_bit0_low
    FAIL revision (the final netlist): bit 1: u_ahb_slave.u_revision.u_bit1_low, u_ahb_slave.u_revision.u_bit1_high and their reader _072611_ do not abut in one row
    FAIL revision (the final netlist): bit 3: u_ahb_slave.u_revision.u_bit3_low, u_ahb_slave.u_revision.u_bit3_high and their reader _062994_ do not abut in one row

and passes on C, where each reader keeps both pins on its bit's net and the three cells abut. The
first try of C stopped in the spare stage on check_placement, because the pair took its reader's
orientation after its place, which flipped its box into the next row. The orientation now goes
first.

Layout C
--------

==============================  ==================  ==================  ==================
Figure                          2.2 (run 23)        A (flow)            C (sign-off)
==============================  ==================  ==================  ==================
Placed cells                    57,100              57,690              57,561
Cell area                       8,409.41 um2        8,490.71 um2        8,488.49 um2
Spares                          none                1,004, 121.92 um2   1,083, 132.09 um2
Cell area less the spares       8,409.41 um2        8,368.79 um2        8,356.40 um2
SLVT share (cells)              1.1%                1.03%               1.11%
Setup at SS                     +22.0 ps            +19.3 ps            +22.7 ps
Hold at FF                      +11.0 ps            +12.2 ps (func)     +11.5 ps
Power at the workload, TT       44.45 mW            n/a                 44.70 mW
Static drop                     0.90%               n/a                 0.90%
==============================  ==================  ==================  ==================

C's flow logged, in the spare stage and the recovery stage::

    cluster sites from the lattice: 61
    cluster in a pin channel for register at 54.73 176.72
    cluster sites added for registers out of reach: 2
    spare clusters: 63, spare cells: 1083
    revision bit 0: pair at 10.10 152.55, 0.32 um from its reader _072610_
    spare area 132.09 um2 in 1083 cells
    after: SLVT 1.11% of 57561 cells (640)
    after: setup WNS at SS 24.8 ps in func, 130.2 ps in shift
    after: hold WNS at FF 11.5 ps in func, 11.5 ps in shift

The spare report on C (``make spare_report``) passes: all 1,095 recorded cells kept master, place
and orientation, 63 clusters hold the whole mix, every register lies within 21.3 um of each type
(mean 11.4 um), and the spares are 1.571% of 8,409 um2. Its five bad cases fail as expected. Every
repair left the 126 tie nets alone (RSZ-9918). The 136 spare flops joined the clock trees, and the
tree's small-net step gave none a leaf buffer.

Sign-off's partial run on C::

    SIGNOFF FAIL cobija_bf_2_3 (not signed off): 20 passed; failed: exceptions; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    figures: synth_cells=50689 cell_area_um2=8488.5 power_mw=44.698 setup_slack_ns=0.022735 hold_slack_ns=0.011544

equiv, rtl and structure passed with the spares and revision cells in the final netlist, and no
entry was needed for either. Power rose 0.25 mW over 2.2, within the 0.55 mW under the goal.

The bench
---------

On the RTL of commit c76f5e7, all 12 runs passed in both simulators at 943 and 833 ps, the unit
benches and the check of unknown outputs after reset passed, and the 12 runs passed on the
synthesized netlist in the four-state simulator from 0, 1 and two random starts. The bench's
diff against release 2.2's (tb/ at 4417f05) is:

==============================  ==========  ===================================================
File                            Lines       Change
==============================  ==========  ===================================================
tb/cobija_bf_tb.sv              +335 -12    exact ID with +revision; counts of each memory's
                                            accesses in a window per detection
tb/models/fakeram_256x*.v       +39 each    access counters at the models' ports
tb/ahb_master.sv                +25         the ended and cut data phases, for AHB accounting
tb/README.rst                   +51 -3      ID check, memory accesses, +revision, file list
tb/bench.f                      +3          rtl/revision_ties.v and the tie models
tb/unit/top_smoke_tb.sv         +7 -1       exact ID
tb/unit/run_c.sh                +2 -1       tie models
tb/models/TIE*x1_ASAP7_75t_L.v  new         tie-cell models
tb/pending                      1 line      two drawn survivors, not three
==============================  ==========  ===================================================

The drawn mutant cobija_bf.v:265, applied by hand to a scratch copy of rtl/, fails all 12 runs::

    BENCH FAIL channel-buffer half 1 read first, expected half 0 (27684.594 ns, clk cycle 29358)
    BENCH FAIL memory accesses of workload detection 0 (TUSER 8000): u_chbuf1 96 reads, expected 303; u_tapmem0 0 reads, expected 228; ...

and sign-off's mutants check (``--only mutants``) then catches it, with control mutants at 95%.
Revision 1 (tests/cases/faults/revision_bit0.patch) fails with
``BENCH FAIL ID after reset reads cb0f0105: revision 1, expected 0`` and passes with
``+revision=1``.

Not run here: the gate-level runs of sign-off (gatesim), the faults check, the project groups and
the own checks of ``make signoff``. Run 26 holds the metal-only ECO trials, and run 27 is the
whole sign-off.
