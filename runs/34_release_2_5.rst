Run 34: first build of release 2.5, clean checkout
==================================================

This is the clean-checkout run of run 33's build, with the first mend alone. Release 2.5 was made
again with the compute reset flag mended as well (runs 35 and 36).

A clone of commit 9f897b6, with an empty build folder and an empty HOME, ran the README's command
beside today's lock::

    make signoff SIGNOFF_ARGS=--release

It built release 2.3's layout from rtl/, release 2.4's change on it and release 2.5's change on
2.4's layout, then signed off 2.5 with the release bars and ran its own checks::

    SIGNOFF PASS cobija_bf_2_5: 32 passed; not applicable: antenna, levels

lock, rebuilt, goals (17 of 17), faults (13 of 13) and record (16 of 16) were judged. drc passed
in 868 s on the deck's 69 sampled windows. The command exited 0 after 34 minutes.

The own checks passed:

- scan shift through 8 chains (1,281 cycles) and no unknown output after reset on the final netlist;
- the abstract, GDS and Liberty read-backs with their bad cases;
- the SLVT share (1.1%) and report;
- the spare report on the change record of both releases (28 spares used, every check passed);
- the DRC window around the change (no marker that release 2.4's layout has not);
- timing by class, bench figures and the power report.

The final DEF, GDS and netlist equal those of run 33 byte for byte, and views/2.5 equals this
build's hand-off views. The figures equal run 33's:

==================  ===============
Figure              cobija_bf_2_5
==================  ===============
setup_slack_ns      0.018426
hold_slack_ns       0.011559
power_mw            44.699
cell_area_um2       8488.5
wire_length_um      424,233
synth_cells         50,802
timed_endpoints     44,700
==================  ===============

CI (.ci/run) passed 7 of 7 steps on a clean checkout of the same commit, with an empty HOME, in
11 minutes.
