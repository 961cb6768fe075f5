Run 33: first build of release 2.5, the fabric reset's acknowledge by metal, recorded sign-off
==============================================================================================

This build of release 2.5 held the first mend alone. The review in its Not done section led to the
second mend, the compute reset flag, and release 2.5 was made again with both (runs 35 and 36).

Releases 2.3 and 2.4 could show DETECTIONS at 1 and STATUS at 0x4 with nothing sent since a
fabric reset. The case is a fabric reset of one to three hclk cycles and then a compute reset that
falls a few clk edges after hresetn fell. The compute reset forced fabric_reset_ack to 0 and cut
the acknowledge of the fabric reset's round trip to a pulse of 0.8 to 2.5 ns. The fabric side
clears fabric_reset_seen on one sighting of the acknowledge, so the toggles' mask fell one hclk
cycle later. The clear of detection_toggle and error_toggle passes one hclk flop more than the
acknowledge, so its edge reached the compare after the mask had fallen and counted as a packet and
an input error.

The fix (eco/fabric_ack_kept.patch on release 2.4's copy) takes fabric_reset_ack out of the compute
reset's branch, so it follows the flag, the idle request channel and the idle access step on every
clk edge. The patch also sets revision 2. flow/metal_eco/fabric_ack_kept.tcl makes the same function on
release 2.4's routed layout. The design file of release 2.5 runs the bench's new warm reset test
after the fabric reset test, and signoff/cobija_bf_2_5.toml holds 2.4's goals with [frozen]
against 2.4's layout.

The sign-off ran in the working tree that became the release commit, with ``make eco25_signoff
SIGNOFF_ARGS=--record``::

    SIGNOFF PASS cobija_bf_2_5: 31 passed; not applicable: antenna, levels, record

The record check wrote the 14 figures of cobija_bf_2_5 into runs/signoff.csv. drc passed in 935 s
on the deck's 69 sampled windows. The own checks then passed: scan shift (8 chains, 1,281
cycles), unknown outputs after reset on the final netlist, the abstract, GDS and Liberty
read-backs with their bad cases, the SLVT share (1.1%), the spare report (28 spares used by the
two releases, every check passed), the DRC window around the change (3,139 markers in the base and
in the trial, no new one), timing by class, bench figures and the power report
(runs/power_2_5.txt).

Bench
-----

The warm reset test makes 43 trials (tb/README.rst, Warm resets). On copies of the three designs
at 833 ps, in both simulators:

===================================  ==========================================================
RTL                                  Outcome
===================================  ==========================================================
rtl/ (release 2.3)                   6 of 43 fail: fabric reset first, k = 5 and 6 at each
                                     length; DETECTIONS 1 and STATUS 0x4 40 hclk cycles after H0
release 2.4's copy                   the same 6 fail with the same values
release 2.5's copy                   43 of 43 pass
===================================  ==========================================================

At 943 ps the trials with k = 4 and 5 fail on 2.3 and 2.4, and 2.5 passes. In sign-off the
fault fabric_ack_cut, which puts the compute reset back into the acknowledge, is caught by the
fabric reset run: ``BENCH FAIL warm reset 3: DETECTIONS reads 00000001, expected 0``. Sign-off takes
at most 12 runs, so the test runs in run 10 (+test=fabric_reset,warm_reset +watchdog_us=600)
rather than as a run of its own. Its compute-first trials pass on 2.3 and 2.4 too.

==================  =====================  =====================
Figure              2.4 (run 30)           2.5 (run 33)
==================  =====================  =====================
Line coverage       1,038 of 1,038         1,037 of 1,037
Branch coverage     591 of 592             590 of 591 (lane.v:197)
Mutants             96.7%, control 95%     96.7%, control 95%
Faults              12 of 12               13 of 13
==================  =====================  =====================

The two surviving mutants are those of tb/pending (fft_seq.v:226, peak_refine.v:78).

Change list
-----------

In release 2.4's layout the acknowledge flop's D comes from an AND5 whose B input is the buffered
complement of the compute reset. Three change lists were tried:

- Moving B to the flag's net left a dead end of the old net at a via stack from M4 (wiring faults
  3), the case that tb/pending lists as open:metal_eco:via_stack.
- Three spares of spare_12 forming the AND of the other four inputs routed with one short on M1 at
  spare_12_nand2x1_1 between its Y and the tap to its B, in four pin orders. The OAI21 with both A
  inputs on one net replaces that NAND2.
- With spare_12_nor2x1_1 the layout routed clean, but the DRC window around the change found one
  V1.S.4 corner-spacing marker that the base has not, between the new net's via and a neighbour's
  at (22.24, 151.53 um). spare_12_nor2x1_2 with the NAND2's inputs swapped leaves none.

The change list of the release uses spare_12_nand2x1_2, spare_12_oai21x1_1 and
spare_12_nor2x1_2, and moves the reader pins of revision bits 0 and 1::

    metal ECO: 13 net(s) changed, 12 rerouted, 3 spare(s) used
    held nets: 57482 of 57482 byte-identical
    PASS only the changed nets differ, and not on V3,M4,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9,Pad
    moved connections: 15
    PASS same cells and masters
    wiring faults: 0

=====  =======  =====
Layer  Removed  Added
=====  =======  =====
M1     14       22
V1     14       18
M2     22       117
V2     2        58
M3     3        89
=====  =======  =====

Timing
------

The worst paths are release 2.4's: setup +18.4 ps at SS (detection_toggle) and hold +11.6 ps at FF.
The new path into the acknowledge flop's D::

    SS  setup  +0.500434 ns  u_tap_access.fabric_reset_ack$_DFF_P_/D  from u_tap_access.step[1]
    FF  hold   +0.050182 ns  u_tap_access.fabric_reset_ack$_DFF_P_/D  from u_tap_access.u_request_sync.stage2

==================  ===============  ===============
Figure              2.4 (run 30)     2.5 (run 33)
==================  ===============  ===============
setup_slack_ns      0.018426         0.018426
hold_slack_ns       0.011559         0.011559
power_mw            44.699           44.699
ir_drop_pct         0.896            0.896
cell_area_um2       8488.49          8488.49
wire_length_um      424,172          424,233
synth_cells         52,681           50,802
==================  ===============  ===============

The copy of release 2.5 synthesizes to fewer cells than 2.4's. The layout is 2.4's, so only the
synthesized netlist that equivalence compares with differs.

Views
-----

views/2.5 holds the abstract (equal to views/1.1's byte for byte), the four timing views and the
spare map with the spares of 2.4 and 2.5 marked. The hand-off views that this sign-off's rebuilt
item first compared had been made from the layout of the second change list, because the flow's
rules take an ECO's final views as they stand. They were made again from the final layout, and
``signoff run --only rebuilt`` then passed 7 of 7. make eco25_handoff now remakes the hand-off
views whenever the final DEF's content changes.

Not done
--------

- A review of the change found that two compute resets close together can end a later TAPS or GRID
  read with OKAY and the previous read's data, in releases 2.3 to 2.5 alike (doc/design_review.rst,
  row 88). It is not mended here and stands in tb/pending.
- The warm reset test runs one clock phase at each period and no access across the resets.
