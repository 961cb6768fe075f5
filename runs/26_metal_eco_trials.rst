Run 26: metal-only ECO trials on release 2.3's routed layout
============================================================

Two trials of the metal-only ECO stage (flow/metal_eco.tcl, commit c9c5979) ran on the routed
layout of run 27, whose final DEF is byte for byte that of run 25's layout C. Neither trial is a
release or a configuration of one: each writes build/metal_eco/TRIAL/ and a sign-off
configuration generated there from signoff/cobija_bf_2_3.toml, with its files on the trial's DEF
and GDS and a [frozen] table against the base DEF::

    make metal_eco TRIAL=revision_bit0
    make metal_eco_signoff TRIAL=revision_bit0

Sign-off ran frozen, routing, drc, lvs, slack and electrical on each (``--only``), and the deck
once more on a window around each change, because the sampled windows of the drc check missed
both changes.

Method
------

The stage reads the base DEF, applies the change list (pins moved between nets, spares taken from
the nearest cluster with the type free), and compares every cell's master, place, orientation and
status with the base, so any other edit stops it. A changed net keeps its base wiring but for the
branch to a pin that it lost, cut back on M1 to M3 only. In a scratch session every other net is
made special with its shapes as special wires, the changed nets are routed on M1 to M3, and their
entries are spliced into the base DEF. The wiring report (compare_wiring.py) then holds every other
net byte for byte and every shape from V3 up, and the netlist report (compare_netlist.py) holds
the cells and the moved pins. Each report has a bad case in its rule (an empty change record, the
base against itself), and the window check one (a 20 nm M2 square, which gives a new M2.A.1 marker).

Trials
------

Revision bit 0 moves both pins of the bit's reader, _072610_ (AO32x1) A2 and A3, from the net of
u_bit0_low to that of u_bit0_high, so that ID reads 0xCB0F_0105. The status trial inverts the read
value of COMPUTE_RESET (STATUS bit 1). The read-mux load of u_reset_seen_sync's output is
_062841_/A, found as the one load of the net that reaches hrdata[1]. spare_04_invx2_2, 5.0 um
away, takes the net on its input, leaves its cluster's tie net, and drives _062841_/A through the
new net eco_status_inverted.

===============================  ============================  ================================
Figure                           revision_bit0                 status_invert (bit 1)
===============================  ============================  ================================
Pins moved                       2                             3
Nets changed                     2 (_020223_, _012658_)        3 (_008509_, eco_status_inverted,
                                                               spare_04_tielox1_1_net)
Nets routed                      _012658_                      _008509_, eco_status_inverted
Spares used                      none (u_bit0_high)            spare_04_invx2_2
Other nets byte for byte         57,465 of 57,465              57,465 of 57,465
Shapes removed / added           M1 3 / 3, V1 3 / 3,           M1 2 / 9, V1 2 / 8, M2 2 / 41,
                                 M2 5 / 5                      V2 0 / 19, M3 0 / 31
V3, M4 and above                 unchanged                     unchanged
Cells added, removed, resized,   0                             0
moved
Router violations                0                             0
===============================  ============================  ================================

Sign-off (``--only frozen,routing,drc,lvs,slack,electrical``) and the window check:

===============================  ============================  ================================
Check                            revision_bit0                 status_invert (bit 1)
===============================  ============================  ================================
frozen                           18 of 18 (138 s)              18 of 18 (325 s)
routing                          6 of 6                        6 of 6
drc (69 of 342 windows)          3 of 3                        3 of 3
lvs                              7 of 7                        7 of 7
slack                            36 of 36                      36 of 36
electrical                       13 of 13                      13 of 13
Window around the change         1,550 markers in base and     1,939 in base and trial,
                                 trial, none new               none new
Setup at SS / hold at FF         +22.7 / +11.5 ps, as base     +22.7 / +11.5 ps, as base
Wire length                      423,770 um                    423,790 um (base 423,774)
===============================  ============================  ================================

The first sign-off of revision_bit0 ran with a [frozen] keep list without clock_tree (17 of 17),
and the frozen check ran again alone with it (18 of 18). Each window check's bad case, a 20 nm
M2 square planted in the trial's window, gave a new M2.A.1 marker; in the first try of the
revision trial the square fell on the new M2 wire and merged, so the bad case did not fail and
the square now goes where no M2 lies within 0.05 um (commit ee8c1ed). Excerpts::

    PASS  frozen       18 of 18 items passed, 325 s
    PASS  routing      6 of 6 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 2428 s
            note: the deck ran on 69 of the die's 342 windows; --seed draws others
    figures: wire_length_um=4.2379e+05 period_ns=0.833 setup_slack_ns=0.022735 hold_slack_ns=0.011544
    SIGNOFF PARTIAL metal_eco_status_invert (not signed off): 6 passed; ...
    window um: 6.261 144.501 17.229 153.075
    base: 1939 marker(s)
    trial: 1939 marker(s)
    PASS no marker that the base has not

A trial that failed
-------------------

The first status trial took BUSY (STATUS bit 0), as it had on an earlier layout. In run 27's
layout BUSY's net _008508_ reaches the read mux's pin _062985_/A3 by a via stack from M4::

    NEW M4 ( 10557 150012 ) ( 16713 * )
    NEW M3 ( 10557 150012 ) ( * 150039 )
    NEW M3 ( 10557 150012 ) VIA34
    NEW M2 ( 10557 150039 ) VIA23
    NEW M1 ( 10557 150039 ) VIA12

Cutting that branch means taking out a VIA34 and the M4 wire, which the held layers forbid. The
stage keeps a statement that touches a held shape, so the M3 stub stays above the pin that the
new net must reach, and the router left violations at the pin in every try:

===========================================  ============================================
Try                                          Left by the router
===========================================  ============================================
inverter at the mux pin, routed on M1 to M3  1, M1 spacing at _062985_
the same on M2 to M3                         11, end-of-line spacing beside the kept stub
the same with M4 released (M5 up held)       1, M1 spacing at _062985_
inverter at the register's output            2, a V1 cut short at the mux pin and an M2
                                             minimum area at the cut
===========================================  ============================================

The plan's method now says so: a pin that its net reaches by a via stack from M4 cannot leave the
net within M1 to M3, and a fix there takes the signal at another point of the logic, or releases
M4 (doc/plan.rst, Metal-only ECO). The trial then took COMPUTE_RESET, whose read net runs on M1
to M3, and passed.

Not done
--------

The trial netlists were not simulated or proved against a changed RTL. That ID reads 0xCB0F_0105
and that COMPUTE_RESET reads inverted is shown by the netlist report's moved pins and by the
traced path only. The structure, equiv and rtl checks were not run on the trials. In the status
trial the router added wiring to _008509_ over its kept wiring (56 shapes before, 138 after),
which the routing, DRC and LVS checks pass.
