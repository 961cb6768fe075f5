Run 15: every output buffer at its pin
======================================

To cure the scan_out arcs of run 14, the detail placement stage moved the buffer of every output
to its pin, inside the core, and held it there from legalization on. The flow stopped at the
clock tree stage:

::

    repair after the clock tree: SLVT 42.6% of 55506 cells (23644), limit 32%
    Error: cts.tcl, 180 repair after the clock tree leaves SLVT at 42.6% of the cells, above the limit of 32%

The stage entered the repair with ten endpoints at most 10.5 ps short, the worst a lane's
butterfly register, and the repair's first pass resized 26,671 cells before it closed them. The
layout with the buffers where the placer left them had left the same repair at 12.2%. The router's repair is not proportionate to the miss, so a small
change of the placement can move the SLVT share by tens of points. This is the case that the
stage check was written for, and it stopped the run before routing.

The next run moves only the buffers that stand more than 5 um from their pins (run 16).
