Run 17: the ECO stage, whole sign-off
=====================================

The flow now ends with the ECO stage on the routed layout (flow/eco.tcl, ECO=1). OpenROAD extracts
the finished DEF as sign-off does, and the router repairs on those parasitics. Before the repair
it read the same FF hold as sign-off had in run 16::

    before, fast corner: setup WNS 143.1 TNS 0.0, hold WNS 4.4 TNS 0.0 ps
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 16 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 387 hold buffers.
    repair on the routed layout: SLVT 12.1% of 57934 cells (7023), limit 32%
    repair touched 751 net(s)

The repair's 8 ps margin counts from the 16 endpoints below it, and the buffers go on their fan-in
wherever the setup slack allows. Detailed routing of the 751 touched nets ended with no violation.
The layout of this run is release 2.0's: the release run from a clean checkout gave it byte for
byte (run 18).

The whole sign-off with ``--record``, eight threads, in its own output folder, took 38 minutes.
Coverage read 100% of lines and 99.8% of branches, and mutants 96.7% (95.0% of control), with the
two survivors traced in tb/README.rst:

::

    SIGNOFF PASS cobija_bf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

==============================  ==================  ==================  ==================
Figure                          Release 1.1         Run 16              Run 17
==============================  ==================  ==================  ==================
Setup slack, SS func            +80.6 ps at 943     +29.8 ps            +31.0 ps
Setup slack, SS shift           +229.4 ps           +196.9 ps           +196.9 ps
Hold slack, FF                  +7.9 ps             +4.4 ps             +10.5 ps
Hold into the memories, FF      +14.4 ps (1.0)      +4.4 ps             +17.5 ps
Static drop, worst rail         1.57%               not run             1.76% (VSS)
Power at the workload, TT       61.1 mW             68.8 mW             68.8 mW
Placed cells                    55,876              57,547              57,934
Cell area                       8,317 um2           not recorded        8,543 um2
SLVT share                      21.7%               12.2%               12.1%
==============================  ==================  ==================  ==================

Setup slack by path class at SS in func (``make timing_classes``), the classes of the plan's budget
with their worst endpoints. The plan's estimate from release 1.1 is beside them::

    class                                     endpoints  at 833 (plan)  run 17
    pk_tready input                                 136         -28.5    +31.0
    lane multiplier (operands to products)         1450         -19.7    +31.5
    det_t* inputs                                   181         -29.4    +32.9
    lane accumulator (40-bit sum)                   800         -16.1    +36.7
    lane butterfly registers                        531         -14.8    +52.6
    u_bf_core.u_gather                             1919          -2.7    +52.6
    u_peak_refine                                   502         -11.9    +65.2
    pk_tdata/pk_tvalid/pk_tlast outputs              64          +3.5    +68.8
    memory outputs to registers                     403         +80.5   +102.5
    crossing (max delay, one compute period)        211        +119.4   +196.9
    scan_out* outputs                                 8        +311.5   +307.7

The worst setup path is pk_tready into a beat register of pk_out. The capture register is clocked
33 ps before the budget's reference register (u_peak_search.line[637]), and two hold buffers stay
on the path, as the fresh review of the plan expected (review row 34)::

    0.5200    0.7460 v input external delay
    0.0165    0.7649 v input4563/Y (BUFx6f_ASAP7_75t_SL)
    0.0275    0.7923 v hold17518/Y (BUFx2_ASAP7_75t_R)
    0.0260    0.8183 v _052294_/Y (AO21x2_ASAP7_75t_SL)
    ...
    0.0296    0.9479 v hold19121/Y (BUFx2_ASAP7_75t_R)
              0.9480 v u_pk_out.beat[0][38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
              1.0268 ^ u_pk_out.beat[0][38]$_DFFE_PP_/CLK
              0.0310   slack (MET)

The worst hold at FF is now a scan hop in pk_out (+10.5 ps, u_pk_out.beat[0][40] SI), and the
thinnest memory input is u_chbuf1's wd_in[54] at +17.5 ps.

SLVT by unit and the setup slack through every SLVT cell (``make slvt_report``, slow corner,
hand-off parasitics). No SLVT cell is on a failing path, and 3,829 of the 7,023 (55%) are on
paths with 100 ps or more of slack, which a recovery pass could swap back. None was made, since
the share is at less than half of the cap (review row 35)::

    unit                 cells   SLVT  share     <0  0-25  25-50  50-100  >=100
    u_bf_core.lanes[0]    5996    957  16.0%      0     0     61     458    438
    u_bf_core.lanes[1]    6005   1146  19.1%      0     0     15     677    454
    u_bf_core.lanes[2]    6004    979  16.3%      0     0     95     453    431
    u_bf_core.lanes[3]    6030    893  14.8%      0     0     68     441    384
    u_bf_core.lanes[4]    5115    994  19.4%      0     0     72     376    546
    u_bf_core.u_gather    4553    631  13.9%      0     0      0     129    502
    u_peak_search         9231    683   7.4%      0     0      0      25    658
    u_peak_refine         1923    221  11.5%      0     0      0      51    170
    u_pk_out               770    134  17.4%      0     0     68      64      2
    u_bf_core.u_fft_seq   4988    106   2.1%      0     0      0       0    106
    u_det_in              1171     49   4.2%      0     0     13      27      9
    output ports           297    115  38.7%      0     0      8      75     32
    (others)              9851     115   1.2%
    all                  57934   7023  12.1%      0     0    401    2793   3829

The lanes carry 4,969 of the SLVT cells. The cost of the planned fixes of the port classes is
134 SLVT cells in pk_out and 49 in det_in, and the output ports' buffers are 39% SLVT.

The own checks passed on this build: scan shift through the eight chains (chains 0, 2 and 4 of
1,217 flops invert, as the integration notes give), unknown outputs after reset, the slice report
(1,904 registers, 0.000 um from their sites), the SLVT share (12.1%) and its stage check's bad
case, the floorplan check (chains of 1217, 1216, 1217, 1216, 1217, 1216, 1216 and 143 flops), and
the read-back of the abstract, GDS and timing views, with every arc within 1.1 ps of the block's
timing. Every bad case failed with its expected line.
