Run 08: clean-checkout sign-off at the fixed outline
====================================================

The outline became a fixed setting of the floorplan (die 179.496 x 188.460 um, notch
53.838 x 75.330 um, margin 2.16 um), and the limits gained the goal die_area_um2 <= 33,828 um2.
``make signoff`` then ran at commit 9da5f41 from a clean clone with an empty build folder, at
four threads in the flow and eight in sign-off. It took 40 minutes and exited 0.

The floorplan reports the starting utilization that the netlist gives in the fixed outline::

    cells 7770.9 um2, macros 7022.4 um2, taps about 154.2 um2
    die 179.496 x 188.460 um, notch 53.838 x 75.330 um, L core 28201.3 um2
    starting utilization 53.00% in the fixed outline, target 53%

Sign-off, in both modes at SS, TT and FF::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cobija_bf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make own_checks`` passed on the same build: scan shift through the eight
chains of the final netlist, no control output unknown after reset, the slice report, the SLVT
share and the floorplan check, with each bad case failing as expected.

Repeatability
-------------

The rebuilt layout equals that of run 07. The final DEF, netlist and GDS, and every hand-off view,
are byte for byte those of run 07, both in this run and in an earlier clean build of commit
5091ec2. The floorplan from the fixed settings is identical to the one derived before. Every
figure below is therefore unchanged, and the record check judged all 16 of them within 2%.

============================  ==============  ==============
Figure                        Run 07          Run 08
============================  ==============  ==============
Setup slack, SS func          +80.6 ps        +80.6 ps
Setup slack, SS shift         +229.4 ps       +229.4 ps
Hold slack, FF                +7.9 ps         +7.9 ps
Placed cells                  55,576          55,576
Cell area                     8,292 um2       8,292 um2
Die area (bounding box)       33,828 um2      33,828 um2 (goal <= 33,828)
Power at the workload         61.1 mW         61.1 mW
IR drop, worst rail           1.57%           1.57%
Wire length                   417,666 um      417,666 um
============================  ==============  ==============

Hold margin
-----------

The ten worst hold endpoints at FF are the same in func and shift. Nine are scan hops, where
one flop's output drives the next flop's scan input through a short wire, and one is a port.

===  ========  ===============================================================  =========
#    Slack     Endpoint and start                                               Class
===  ========  ===============================================================  =========
1    +7.9 ps   u_peak_search.larger[2][2]/SI from smaller[2][3]                 scan hop
2    +8.1 ps   u_peak_search.line[2002]/SI from line[1987]                      scan hop
3    +8.6 ps   lanes[1].u_lane.butterfly_product/SI from first_result           scan hop
4    +8.7 ps   u_peak_search.absolute_i[3][9]/SI from absolute_i[3][3]          scan hop
5    +8.7 ps   u_ahb_slave.request_data[29]/D from hwdata[29]                   port
6    +8.8 ps   u_peak_search.smaller[2][2]/SI from larger[2][0]                 scan hop
7    +8.8 ps   lanes[3].u_lane.operand_w[0]/SI from lanes[2] operand_w[31]      scan hop
8    +9.1 ps   u_peak_search.line[972]/SI from line[1065]                       scan hop
9    +9.1 ps   u_divider.divisor_normal[4]/SI from remainder_carry[13]          scan hop
10   +9.2 ps   lanes[3].u_lane.operand_a[31]/SI from u_fft_seq.column[508]      scan hop
===  ========  ===============================================================  =========

No crossing and no memory input is among them. Holds between clk and hclk are not checked,
because every crossing ends in a synchronizer or in held fields; the nearest endpoints of the
crossing logic are scan hops into second synchronizer stages at +17.7 ps. The port at #5 counts
from the mean hclk arrival with a minimum input delay of 0.

None of the ten relies on the typical-only SRAM views. Sign-off puts an early derate of 0.90 on
the memories' cell delays, which acts only on paths that start at a memory output; the worst
hold there is +190.5 ps (u_peak_search.absolute_q[0][0] from u_spec1 rd_out[16]). Hold into the
memories is tighter, +14.4 ps at u_chbuf0 wd_in[5], and rests on the typical view's own hold
check at the pin, which no derate scales.

Worst setup paths
-----------------

The five worst SS setup endpoints in func are port paths. Each counts from the register at the
mean clk arrival (216.5 ps with the late derate), while its capturing flop is clocked about
37 ps earlier, at 178 to 181 ps. The worst register-to-register path follows at +90.3 ps (lane 2
operand_w[7] to product_sum_im[24], the multiplier).

===  ========  ==================================  =====  ===========================================
#    Slack     Start to end                        Cells  Stage that dominates
===  ========  ==================================  =====  ===========================================
1    +80.6 ps  det_tvalid to                       12     330 ps outside; inside, the write-enable
               u_det_in.chbuf_wdata[32]                   decode of 64 data flops (NAND, AND and six
                                                          inverters, 262 ps) and 72 ps of hold buffers
2    +81.5 ps  pk_tready to u_pk_out.beat[0][16]   7      520 ps outside; inside, the load enable
                                                          fanning out to 46 loads (80 ps)
3    +82.1 ps  det_tvalid to                       12     as #1
               u_det_in.chbuf_wdata[28]
4    +83.8 ps  pk_tready to                        7      as #2, through the beat counter's next-state
               u_pk_out.beats_left[1]                     logic
5    +85.3 ps  det_tvalid to                       13     as #1, with 104 ps of hold buffers
               u_det_in.chbuf_wdata[21]
===  ========  ==================================  =====  ===========================================

Where the next 30 ps would come from, without touching the frozen RTL:

- All five: a later clock leaf for the det_in write-data and pk_out registers. They are clocked
  37 ps before the reference register of the port budget, so a tree that brought them to the
  mean arrival would give each path about 35 ps. The tree builder does not aim at it today.
- #1, #3 and #5: the BUFx4 hold buffer between the AO332 and the flop's D (46 ps) delays every
  branch of the mux, although only the short det_tdata branch needs it for hold. On that branch
  alone it would give back 46 ps, and 78 ps at #5.
- #2 and #4: the hold buffer at the pk_tready port (29 ps) could move to the beat registers'
  short branches, and the 46-load enable net could be split in two (about 20 ps).

What was not judged
-------------------

Antenna (the kit has no antenna rules), DRC outside the 69 of 342 windows that the deck sampled,
and power and drop beyond the estimates that the typical-only SRAM views and the stated SRAM
powers allow. The hand-off views of this run were those of the earlier writers; the own abstract,
the hand-off extraction and the Liberty check came after it and are judged in the release run.
