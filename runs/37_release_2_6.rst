Run 37: release 2.6, two fabric resets by metal, recorded sign-off
===================================================================

Two fabric resets close together broke release 2.5's fabric reset round trip. The fabric side
cleared fabric_reset_seen on the first sighting of fabric_ack_sync, and the first reset's
acknowledge is still seen on hclk for a few edges after its flag falls. A second reset in that
time raised the flag, the old acknowledge cleared it one hclk cycle later, and the clk side cleared
the status toggles once more after the mask had fallen. DETECTIONS then read 2 for one packet, or
PACKET_ERROR showed an input error from before the second reset. The same cause hit the compute
reset's round trip: a fabric reset cut reset_ack for one hclk cycle, reset_ack rose again for the
old flag, and a compute reset in that cycle was ended by it, so that a TAPS or GRID access waiting
across it got OKAY. Releases 2.3 to 2.5 have both.

A first mend held the second fabric reset pending until the old acknowledge fell. It passed every
bench run, but the check of unknown outputs after reset failed on its netlist (STATUS 0000000X,
DETECTIONS 0000xxxx): during the reset the flag's next state took the acknowledge, and at power-up
the flag, the acknowledge and their synchronizers stayed unknown in a loop. The mend that was laid
out instead holds hresetn at the last three hclk edges and takes and gives neither acknowledge
until hresetn has been high at four edges in a row (doc/plan.rst, Two fabric resets by metal).
The history depends on hresetn alone, so the check passes.

The change list flow/metal_eco/fabric_reset_settled.tcl makes it from eleven spares on release
2.5's layout. Two routes were dropped first: the taps of hresetn and of the acknowledge shorted the
kept wiring beside an AO33 and an AND4 (anchors at their drivers mend it), and an AOI22 used as an
inverter with both A pins on the acknowledge closed a ring on M1 (cluster 12's inverter replaces
it). A preview of the timing then held hresetn's new branch to the first history flop by 0.9 ps at
FF, against the goal of 8 ps, so the branch goes through cluster 03's XOR2; the worst hold is then
+11.6 ps, as in 2.5.

The run was made in the working tree with ``make eco26_signoff SIGNOFF_ARGS=--record``::

    SIGNOFF PASS cobija_bf_2_6: 31 passed; not applicable: antenna, levels, record

faults passed 16 of 16, with two new ones: fabric_reset_unsettled fails the fabric double reset
test of run 10 and reset_ack_unsettled the cut acknowledge test of run 12. The own checks passed:
scan shift through 8 chains and no unknown output after reset on the final netlist, the abstract,
GDS and Liberty read-backs with their bad cases, the SLVT share (1.1%), the spare report (45
spares used by releases 2.4 to 2.6), the DRC window around the change and the power report
(runs/power_2_6.txt). The run took 26 minutes.

=============================  ===============  ===============
Figure                         2.5 (run 35)     2.6 (run 37)
=============================  ===============  ===============
Setup at SS                    +17.0 ps         +17.0 ps
Hold at FF                     +11.6 ps         +11.6 ps
hclk minimum period at SS      680 ps           704 ps
Power at the workload          44.6994 mW       44.6998 mW
Static drop                    0.90%            0.90%
Cell area                      8,488.49 um2     8,488.49 um2
Wire length                    424,353 um       424,525 um
Spares used (2.4 onward)       34               45
Reach of the spares left       26.8 um          31.6 um
Lines, branches                100%, 1 missed   100%, 1 missed
=============================  ===============  ===============

Bench
-----

The fabric double reset test (288 trials) runs after the warm resets in run 10 and the cut
acknowledge test (360 trials) after the random resets in run 12, both in 2.6's design file only.
On release 2.5's RTL the first fails 12 trials at 833 ps and 16 at 943 ps, and the second 18 and
6. Both pass on 2.6's copy, and all 12 runs pass at 833 and 943 ps in the two-state simulator.
The mutant survivors are those of release 2.5: fft_seq.v:226, and in the control draw
peak_refine.v:78 and tap_access.v:75, whose last one tb/pending now lists.

A fresh review of the change (doc/design_review.rst, rows 99 to 104) recomputed the bound and ran
a scratch bench of the AHB slave and tap_access with a synchronizer model whose samples near an
input change resolve either way. It found no fault in the change. It found that ENABLE's clear on
clk can come at the fourth clk edge when the flag's first sample resolves late, which releases 2.1
to 2.6 share and tb/pending lists.

Not done
--------

The bound leaves one hclk cycle of margin at 2 ns and none at 1.6 ns. CI passed 8 of 8 on the
commit before this record (c23a605) in 15 minutes. Run 37 was made in the working tree. Run 38
repeats it from a clean checkout of the release commit.
