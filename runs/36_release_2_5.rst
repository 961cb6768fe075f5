Run 36: release 2.5, clean checkout
===================================

A clone of commit e252c42, with an empty build folder and an empty HOME, ran the README's command
beside today's lock::

    make signoff SIGNOFF_ARGS=--release

It built release 2.3's layout from rtl/, release 2.4's change on it and release 2.5's change, with
both mends of the reset handshakes, on 2.4's layout. It then signed off 2.5 with the release bars
and ran its own checks::

    SIGNOFF PASS cobija_bf_2_5: 32 passed; not applicable: antenna, levels

The sign-off judged the following:

- lock;
- rebuilt;
- goals (17 of 17);
- faults (14 of 14);
- record (16 of 16).

drc passed in 1,040 s on the deck's 69 sampled windows. The command exited 0 after 43 minutes.

The own checks passed:

- scan shift through 8 chains (1,281 cycles) and no unknown output after reset on the final netlist;
- the abstract, GDS and Liberty read-backs with their bad cases;
- the SLVT share (1.1%) and report;
- the spare report on the change record of both releases (34 spares used, every check passed);
- the DRC window around the change (no marker that release 2.4's layout has not);
- timing by class, bench figures and the power report (standard-cell leakage 0.0415 mW).

The final DEF, GDS and netlist equal those of run 35 byte for byte, and views/2.5 equals this
build's hand-off views. The figures equal run 35's:

==================  ===============
Figure              cobija_bf_2_5
==================  ===============
setup_slack_ns      0.017007
hold_slack_ns       0.011559
power_mw            44.699
cell_area_um2       8488.5
wire_length_um      424,350
synth_cells         51,273
timed_endpoints     44,702
==================  ===============

CI (.ci/run) passed 7 of 7 steps on a clean checkout of the same commit, with an empty HOME, in
14 minutes.
