Run 31: releases 2.3 and 2.4, clean checkout
============================================

A clone of commit 7f0eed8 with an empty build folder, beside today's lock, ran the README's
command with the release bars, with an empty HOME::

    make signoff SIGNOFF_ARGS=--release

make built release 2.3 from rtl/ and the flow, signed it off, ran its own checks, then built
release 2.4 (the patched copy, its synthesis, the change list on 2.3's routed layout and its
views), signed it off and ran its own checks::

    SIGNOFF PASS cobija_bf_2_3: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS cobija_bf_2_4: 32 passed; not applicable: antenna, levels

Both verdicts judge lock, rebuilt, goals, faults and record. 2.4's drc passed on the sampled
windows (69 of 342), its faults 12 of 12 and its goals 17 of 17.

The build equals the ones of the records: 2.3's final DEF, GDS and views equal those of runs 27
and 28, and 2.4's final DEF and GDS those of run 30, byte for byte, so runs/signoff.csv stands as
recorded. Figures, as sign-off printed them:

=========================  ===============  ===============
Figure                     cobija_bf_2_3    cobija_bf_2_4
=========================  ===============  ===============
setup_slack_ns             0.022735         0.018426
hold_slack_ns              0.011544         0.011559
power_mw                   44.698           44.699
cell_area_um2              8488.5           8488.5
wire_length_um             423,770          424,170
synth_cells                50,689           52,681
timed_endpoints            44,690           44,700
=========================  ===============  ===============

The own checks of both layouts ran after their sign-offs: for 2.4 the scan shift, unknown outputs
after reset, abstract, GDS and Liberty read-back, SLVT share, the spare report in ECO mode with
its bad cases, the DRC windows around the change with their bad case, and setup and hold by path
class against 2.3's sign-off. All of them passed, and the command exited 0 after 128 minutes.
