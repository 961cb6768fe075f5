Run 35: release 2.5, the reset handshakes by metal, recorded sign-off
=====================================================================

Release 2.5 was first built with one mend, the fabric reset's acknowledge kept through a compute
reset (runs 33 and 34). A fresh review of that build then found a second case of the same family
(doc/design_review.rst, row 88). A second compute reset that ends while the first one's reset_ack
is still high had its flag cleared by that old acknowledge. The hclk side saw the second reset for
one edge only. It had launched a configuration push in the gap and then dropped it, and the clk
side served it. The push's late acknowledge was then taken for the next request's, so a TAPS or
GRID read could end with OKAY and the previous read's data. Releases 2.3 and 2.4 have the case too.

eco/compute_flag_held.patch mends it. A compute reset that comes after the flag has fallen, while
its acknowledge is still high, waits in reset_pending until the acknowledge is low and only then
raises the flag, and memory requests are refused meanwhile. A reset that finds the flag high keeps
it high to its end, as before. A first form of the patch set reset_pending whatever the flag. It
then cleared the flag inside a long compute reset once the acknowledge came, and made a second
round trip after it, which bench runs 9 and 12 caught (STATUS read 0x2 where 0 was due).

The change list flow/metal_eco/fabric_ack_kept.tcl now makes both mends on release 2.4's layout.
The run was made in the working tree that became the release commit, with ``make eco25_signoff
SIGNOFF_ARGS=--record``::

    SIGNOFF PASS cobija_bf_2_5: 31 passed; not applicable: antenna, levels, record

faults passed 14 of 14. Two faults are new: fabric_ack_cut, which the warm reset test catches, and
compute_flag_unheld, which raises the flag at once whatever the acknowledge and which the double
reset test catches. drc passed on the deck's 69 sampled windows. The own checks passed:

- scan shift through 8 chains and no unknown output after reset on the final netlist;
- the abstract, GDS and Liberty read-backs with their bad cases;
- the SLVT share (1.1%);
- the spare report (34 spares used by the two releases);
- the DRC window around the change (no marker that release 2.4's layout has not);
- timing by class, bench figures and the power report (runs/power_2_5.txt).

Bench
-----

The double reset test runs after the control test in run 8, with hclk at 1.6 ns
(tb/README.rst, Double compute resets). The warm reset test runs after the fabric reset test in
run 10. The results of both on copies of the designs:

=====================================  ======================  ==================================
RTL                                    warm_reset, 833 ps      run 8 with double_reset
=====================================  ======================  ==================================
rtl/ (release 2.3)                     6 of 43 fail            13 of 160 fail at 833 ps
release 2.4's copy                     6 of 43 fail            not run
eco/fabric_ack_kept.patch alone        43 pass                 13 of 160 fail at 833 ps, 9 at
                                                               943 ps (8 in the four-state
                                                               simulator)
release 2.5                            43 pass                 160 pass at 833 and 943 ps
=====================================  ======================  ==================================

All 12 runs of 2.5's design file pass on 2.5's copy at 833 and 943 ps in the two-state simulator,
and in sign-off's bench and gate-level runs. Coverage is 100% of lines, and one branch is missed
(lane.v:197, as before). Mutants score 96.7% and control mutants 95%, with the two survivors of
tb/pending.

A scratch bench of the AHB slave and tap_access with random resets and traffic, made for the
review, fails 13 to 40 of 40 runs on the first build of 2.5. On 2.5 it passes 240 runs, at 833
and 943 ps with hclk at 1.25 to 2 ns.

Change list
-----------

The compute reset flag's part went through five routes:

- An INVx2, an AOI21, the clk flop and two NAND2s of spare_04 routed clean, but the DRC window found
  a V1.S.4 corner-spacing marker between a via of the route to spare_04 and a neighbour's.
- An OAI21 with both A inputs on one net, as in the first build, made a ring in the wiring faults
  check. The OAI21s now leave an input on the cluster's tie-low net.
- spare_12_nand2x1_1 shorted its Y on M1 again, so it is not used.
- The taps beside the AO221 met its other pins' wiring. They now go to the nets' drivers.
- With spare_12_ao22x1_1 on the flag's set term, the DRC window found three M1.S.4-5 markers at the
  two AO22s. With their roles swapped it finds none.

The release's list uses nine spares and moves 24 pins::

    metal ECO: 26 net(s) changed, 23 rerouted, 9 spare(s) used
    PASS only the changed nets differ, and not on V3,M4,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9,Pad
    wiring faults: 0
    PASS no marker that the base has not

=====  =======  =====
Layer  Removed  Added
=====  =======  =====
M1     28       61
V1     28       47
M2     50       366
V2     6        192
M3     9        290
=====  =======  =====

Timing
------

==================  ===============  ===============  ===============
Figure              2.4 (run 30)     2.5, run 33      2.5, run 35
==================  ===============  ===============  ===============
setup_slack_ns      0.018426         0.018426         0.017007
hold_slack_ns       0.011559         0.011559         0.011559
power_mw            44.699           44.699           44.699
wire_length_um      424,172          424,233          424,350
synth_cells         52,681           50,802           51,273
timed_endpoints     44,700           44,700           44,702
==================  ===============  ===============  ===============

The worst setup path is still pk_tready into detection_toggle, at +17.0 ps against the goal of
+15 ps. Its data path is unchanged. The input delay is referred to a port register's clock
arrival, which this extraction puts 1.4 ps later (0.2164 ns).

The registers that the new gates feed, at SS for setup and at FF for hold:

============================================  ===========  ==========
Endpoint                                      Setup (SS)   Hold (FF)
============================================  ===========  ==========
u_tap_access.acknowledge (refuse)             +321.9 ps    +52.9 ps
u_tap_access.compute_reset_seen               +328.5 ps    +60.5 ps
u_tap_access.step[0] (accept)                 +388.3 ps    +53.5 ps
spare_12_dffhqnx1_1 (reset_pending)           +429.0 ps    +46.4 ps
u_tap_access.fabric_reset_ack                 +501.4 ps    +50.1 ps
============================================  ===========  ==========

Views
-----

views/2.5 holds the abstract (equal to views/1.1's byte for byte), the four timing views remade
from this layout and the spare map with the spares of 2.4 and 2.5 marked. Against release 2.4's
views:

- scan_out[0] moves by about 40 ps at SS, because its last flop, the second stage of
  u_reset_ack_sync, now also drives two of the new gates;
- hrdata[8] and hrdata[9] move by up to 1.5 ps;
- the other arcs move by 0.6 ps or less.

Not done
--------

- The double reset test needs hclk at 1.6 ns. At 833 ps with hclk at 2 ns the first build fails
  none of its trials.
- The warm reset test runs one clock phase at each period.
- Neither test runs two fabric resets close together.
