Run 30: release 2.4, sign-off recorded
======================================

The layout is trial d of run 29: release 2.3's final layout, rebuilt byte for byte by make, with
the change list flow/metal_eco/clipped_status.tcl applied by ``make metal_eco
TRIAL=clipped_status``. Sign-off ran with signoff/cobija_bf_2_4.toml in two parts on the same
build: every check but drc with ``--record``, which wrote cobija_bf_2_4's rows of runs/signoff.csv,
and drc alone::

    signoff run signoff/cobija_bf_2_4.toml --only lock,design,...,faults,record --record
    SIGNOFF PARTIAL cobija_bf_2_4 (not signed off): 30 passed; not applicable: antenna, levels, record; not run: drc

    signoff run signoff/cobija_bf_2_4.toml --only drc
    PASS  drc          3 of 3 items passed, 1133 s
            note: the deck ran on 69 of the die's 342 windows; --seed draws others

Between them every check of the configuration passed, record aside, which the release run
compares. The release run (run 31) is the whole sign-off of both configurations from a clean
checkout.

Figures
-------

===========================================  ====================  ====================
Figure                                       2.3 (run 27)          2.4 (run 30)
===========================================  ====================  ====================
Setup at SS, func (worst endpoint)           +22.7 ps              +18.4 ps
                                             (det_t* class)        (detection_toggle)
Hold at FF                                   +11.5 ps              +11.6 ps
Power at the workload                        44.70 mW              44.70 mW
Static drop                                  0.90%                 0.90%
Cell area                                    8,488.49 um2          8,488.49 um2
                                                                   (8,488.49058, goal
                                                                   8,488.491)
Cells added, removed, moved, resized         n/a                   0, 0, 0, 0
Nets rerouted (sign-off)                     n/a                   47
Wire length                                  423,774 um            424,172 um
Cycles a detection                           1,648                 1,648
Lines / branches covered                     1,024 / 584 of 585    1,038 / 591 of 592
Mutants caught, all / control                96.7% / 95%           96.7% / 95%
Faults                                       10 of 10              12 of 12
===========================================  ====================  ====================

The goals of the configuration (15 items) all hold. ID reads 0xCB0F_0105 and STATUS.CLIPPED
behaves as the interface note states in every run of the patched bench, on the patched RTL (bench)
and on the synthesized and the final netlists from three random starts and all ones (gatesim, 24
items). equiv and rtl prove the ECO's netlist equal to the synthesized patched copy and to its
RTL. The same two drawn mutants survive as in release 2.3 (fft_seq.v:226 and peak_refine.v:78,
traced in runs 20 and 22); the new lines of ahb_slave and det_ctrl are all covered (ahb_slave
12 of 12 lines and 71 of 71 branches, det_ctrl 4 of 4 and 23 of 23).

Faults: release 2.3's nine that apply patch rtl/ and make copies it again (the mask, fix, gate,
owner and channel-buffer faults catch as in 2.3, and the peak unit's bench its sticky-CLIPPED
fault); the three of the change fail the named runs (the set term dropped and the clear dropped
fail the compute-reset run, revision 0 the workload run). Release 2.3's revision fault has no
place here.

Own checks on the ECO's layout
------------------------------

- Wiring report: 47 nets changed, every other net byte for byte, nothing from V3 up; M1 46 removed
  and 108 added shapes, V1 46 and 86, M2 86 and 593, V2 12 and 295, M3 18 and 449.
- Netlist report: the same cells and masters, 73 pins moved.
- Wiring faults: 0 opens, dead ends and rings in the whole layout.
- Spare report: 25 spares used as the change record gives them, the other 932 spare gates and
  flops and every tie as recorded, revision 1, and its three bad cases fail. The reach of the
  spares left is up to 26.8 um (XOR2x2, 8 registers beyond release 2.3's 25 um target, by
  u_ahb_slave on hclk) and 25.4 um for an hclk spare flop.
- DRC on the windows within 1.0 um of the changed shapes (608.7 um2, every layer of both GDS cut
  the same way): no marker that the base has not (26,601 in each, most of them at the windows'
  cut edges), and the bad case, an M2 square in the first window, gives new M2.A.1 and M2.W.1
  markers.

Not run here: the release bars, and the own checks of ``make eco24_own_checks`` that read the
whole sign-off's folder (timing and bench figures by class); run 31 runs them.
