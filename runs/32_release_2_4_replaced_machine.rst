Run 32: releases 2.3 and 2.4 on a replaced machine, clean checkout
==================================================================

A clone of commit 63d794e, with an empty build folder, ran the README's command beside today's
lock, on a machine that had none of the earlier runs' build folders. It used the release bars and
an empty HOME::

    make signoff SIGNOFF_ARGS=--release

Commit 63d794e differs from release 2.4's commit 7f0eed8 in the run records, the README, and one
addition: release 2.4's own checks now also run the workload power report
(``make power_report`` on 2.4's sign-off, with the patched copy's workload run). Run 31 had not
run it for 2.4.

Verdicts::

    SIGNOFF PASS cobija_bf_2_3: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS cobija_bf_2_4: 32 passed; not applicable: antenna, levels

Both verdicts judge lock, rebuilt, goals, faults and record. drc passed for both: 2.3 in 1,461 s
and 2.4 in 1,599 s. The own checks of both layouts passed. The command exited 0 after 111 minutes
(12:05 to 13:57 UTC).

The committed views of both releases equal this build's byte for byte:

- 2.3: views/2.3's abstract, four timing views and spare map;
- 2.4: views/2.4's abstract, four timing views and spare map.

The figures equal those of runs 30 and 31. This shows that one command rebuilds both releases
from committed files on another machine.

=========================  ===============  ===============
Figure                     cobija_bf_2_3    cobija_bf_2_4
=========================  ===============  ===============
setup_slack_ns             0.022735         0.018426
hold_slack_ns              0.011544         0.011559
power_mw                   44.698           44.699
cell_area_um2              8488.49058       8488.49058
ir_drop_pct                0.896            0.896
wire_length_um             423,774          424,172
synth_cells                50,689           52,681
timed_endpoints            44,690           44,700
=========================  ===============  ===============

2.4's workload power by class is in runs/power_2_4.txt, written by this run:

- the assumed memory power is 31.80 mW of 44.70 mW;
- the registers take 5.07 mW;
- the clock tree takes 2.39 mW;
- standard-cell leakage is 0.0415 mW, within the 0.090 mW target that release 2.2 set.

The memories' access counts from the patched copy's workload run equal sign-off's activity to
the hundredth of a percent.
