Run 12: first layout at 833 ps
==============================

The first layout of the 1.2 GHz grade, from the folded-in sources (release 1.1's function) and the
grade's constraints: compute clock at 833 ps, scan budgets derived from the period, shift
crossings bounded at 833 ps and scan_en bounded at two compute periods in the flow's SDC. The
floorplan, macros, grid and slice columns are 1.x's. The pins were placed as in 1.x, the
detection pins by the floorplan script and the rest by the router's pin placer. The whole flow
took 3.5 minutes at four threads.

=================================  ==================  ==================
Figure                             Release 1.1         Run 12
=================================  ==================  ==================
Placed WNS at SS (placement)       met at 943 ps       met at 833 ps
Flow, extracted, SS setup          +71.9 ps            +22.2 ps
Flow, extracted, FF hold           +7.9 ps             +5.9 ps
Sign-off setup, SS func            +80.6 ps            +21.9 ps
Sign-off hold, FF                  +7.9 ps             +8.3 ps
Cells                              55,876              56,790
SLVT share                         21.7%               13.2%
=================================  ==================  ==================

Sign-off ran with ``--only slack,sdc,constrained,exceptions,clocks,electrical`` (its own
output folder) and passed all six. The worst setup paths at SS were pk_tready into pk_out and
det_tdata's valid into the channel buffer, the two port classes that the plan put first::

    pk_tready input                     136   +21.9 ps
    det_t* inputs                       181   +25.9 ps
    lane multiplier                    1450   +35.0 ps
    lane accumulator                    800   +38.0 ps

The layout was not kept. The abstract written from it differed from release 1.1's in 199 pins on
the west and south edges: the router's pin placer orders pins by the netlist's connectivity, and
the netlist of 2.0 is not 1.1's. A drop-in must keep 1.1's pins, so the floorplan now places
every signal pin from views/1.1/cobija_bf.lef (setting pin_source, flow/pins.tcl), and the
abstract that the flow writes is then byte for byte 1.1's (runs 13 and 14).

Not run here: the rest of sign-off, the own checks and the timing views.
