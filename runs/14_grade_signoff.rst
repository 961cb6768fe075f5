Run 14: first whole sign-off at 833 ps
======================================

The layout of run 13 (release 1.1's pins, scan_en bounded in the flow's SDC) went through the whole
sign-off with ``--record`` in its own output folder, eight threads, in 35 minutes:

::

    SIGNOFF PASS cobija_bf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

==============================  ==================  ==================
Figure                          Release 1.1         Run 14
==============================  ==================  ==================
Setup slack, SS func            +80.6 ps at 943     +20.3 ps at 833
Setup slack, SS shift           +229.4 ps           +200.8 ps
Hold slack, FF                  +7.9 ps             +6.7 ps
Static drop, worst rail         1.57%               1.76% (VSS, 12.4 mV)
Power at the workload, TT       61.1 mW             68.8 mW
Placed cells                    55,876              57,632
SLVT share                      21.7%               15.5%
Abstract                        1.0's               1.1's, byte for byte
==============================  ==================  ==================

The worst setup path is pk_tready into pk_out's beat registers. Its capture register is clocked
32 ps before the reference register of the port budget (u_peak_search.line[1184], 225.2 ps), and
two hold buffers stay on the path, one after the port buffer and one on the D pin::

    0.5200    0.7452 v input external delay
    0.0165    0.7641 v input4563/Y (BUFx6f_ASAP7_75t_SL)
    0.0274    0.7915 v hold17478/Y (BUFx2_ASAP7_75t_R)
    ...
    0.0295    0.9569 v hold19495/Y (BUFx2_ASAP7_75t_R)
              0.9570 v u_pk_out.beat[0][4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
              0.0203   slack (MET)

The worst hold at FF is a tap memory's write data, which rests on the memory's typical view::

    0.1212 ^ u_tap_access.tap_wdata[3]$_DFFE_PP_/CLK
    0.2031 v u_tapmem3.u_macro/wd_in[3] (fakeram_256x64)
    0.1489 ^ u_tapmem3.u_macro/clk, 0.0500 library hold time
    0.0067   slack (MET)

The layout was not kept, because the own checks failed on it. The Liberty check found the slow
view's clock-to-output arcs of five scan_out ports up to 10.0 ps below the block's own timing,
over its 5 ps tolerance::

    FAIL scan_out[2]: clock-to-output max rise 423.5 ps in the view, 433.5 ps in the timing
    12 problems

The last flops of chains 0 to 6 stand in the lane array, and the placer had left their port
buffers 10 to 24 um from the pins, so the port's wire runs 7.7 ps at a 106 ps slew after the
buffer. The view drops that wire's delay. In release 1.x the chains ended near the west edge and
the arcs agreed within 2.7 ps. The fix puts output buffers back at their pins (runs 15 and 16).
Scan shift, unknown outputs after reset, and the abstract and GDS read-backs passed on this
layout, and the abstract was 1.1's byte for byte. The own checks after the Liberty check did not
run.
