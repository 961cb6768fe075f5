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

Spares used
-----------

From the spare report in ECO mode (``make spare_report_eco``). Farthest is, over the nets that a
spare's moved pins are on, the largest distance from the spare's centre to the nearest other cell
on that net, Manhattan; the crossing's BUFx4 pair and pk_tdata[57]'s tap into the XOR2 are the
long ones.

========================  ========  ==========  ========  ====================  ====================
Spare                     Master    Pins moved  Farthest  Set by (net)          Output net
========================  ========  ==========  ========  ====================  ====================
spare_48_invx2_2          INVx2     2           2.16 um   clipped_last_beat     clipped_last_beat
spare_48_nor2x1_1         NOR2x1    3           3.29 um   clipped_last_beat_n   clipped_last_beat_n
spare_48_invx2_1          INVx2     2           1.30 um   clipped_toggle_n      clipped_toggle
spare_48_xor2x2_1         XOR2x2    3           64.48 um  net6726               clipped_toggle_flip
spare_48_nand2x1_1        NAND2x1   3           3.86 um   clipped_toggle_flip   clipped_flip_n
spare_48_nand2x1_2        NAND2x1   3           3.40 um   clipped_hold_n        clipped_hold_n
spare_48_aoi22x1_1        AOI22x1   5           4.10 um   clipped_toggle_next   clipped_toggle_next
spare_48_dffhqnx1_1       DFFHQNx1  2           4.10 um   clipped_toggle_next   clipped_toggle_n
spare_48_bufx4_1          BUFx4     2           90.18 um  clipped_cross_0       clipped_cross_0
spare_29_bufx4_1          BUFx4     2           90.18 um  clipped_cross_0       clipped_cross_1
spare_12_hclk_dffhqnx1_1  DFFHQNx1  2           56.29 um  clipped_cross_1       clipped_stage1_n
spare_12_invx2_2          INVx2     2           3.83 um   clipped_stage1        clipped_stage1
spare_12_hclk_dffhqnx1_2  DFFHQNx1  2           21.55 um  clipped_sync_n        clipped_sync_n
spare_04_invx2_1          INVx2     2           21.55 um  clipped_sync_n        clipped_sync
spare_04_hclk_dffhqnx1_1  DFFHQNx1  2           2.89 um   clipped_previous_n    clipped_previous_n
spare_04_xor2x2_1         XOR2x2    3           4.08 um   clipped_same          clipped_same
spare_04_nor2x1_1         NOR2x1    3           4.08 um   clipped_same          clipped_event
spare_04_nand2x1_1        NAND2x1   3           2.16 um   status_select_n       status_select_n
spare_04_nor2x1_2         NOR2x1    3           2.16 um   status_select_n       status_select
spare_03_ao22x1_1         AO22x1    3           18.93 um  clipped_write_one     clipped_write_one
spare_04_aoi21x1_1        AOI21x1   4           18.93 um  clipped_write_one     clipped_kept
spare_04_ao22x1_1         AO22x1    5           2.19 um   clipped_event         status_clipped_next
spare_04_hclk_dffhqnx1_2  DFFHQNx1  2           1.51 um   status_clipped_n      status_clipped_n
spare_04_invx2_2          INVx2     2           4.02 um   status_clipped        status_clipped
spare_04_ao22x1_2         AO22x1    5           14.17 um  net4682               net4682
========================  ========  ==========  ========  ====================  ====================

The 47 changed nets are 25 new ones (24 driven by spares, and read_bit3_register from the read
mux), ten base nets that gain a pin (the last beat's complement, pk_tdata[57]'s hold buffer output,
the toggle-clear enable, the mask, the decode's three nets, register_write, hwdata[3] and hresetn),
hrdata[3]'s net4682 with its new driver, nine tie nets of the five clusters, and revision bit 0's
two nets (the layout's changes.tsv lists them).

Own checks on the ECO's layout
------------------------------

- Wiring report: 47 nets changed, every other net byte for byte, nothing from V3 up; M1 46 removed
  and 108 added shapes, V1 46 and 86, M2 86 and 593, V2 12 and 295, M3 18 and 449. The masks that
  change are those five; every other mask of release 2.3 stands.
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
