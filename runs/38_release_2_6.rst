Run 38: release 2.6 from a clean checkout
=========================================

A clean clone of commit 37ad4ff, with the specification's lock beside it, an empty HOME and no
earlier build folder, ran ``make signoff SIGNOFF_ARGS=--release``. It built release 2.3 from rtl/,
releases 2.4 and 2.5 as metal changes on it, and release 2.6 on 2.5's layout, then signed 2.6 off
and ran the own checks::

    SIGNOFF PASS cobija_bf_2_6: 32 passed; not applicable: antenna, levels

lock, rebuilt (7 of 7), goals (17 of 17), faults (16 of 16) and record (16 of 16, against run 37's
figures in runs/signoff.csv) were judged. Every own check passed: scan shift, unknown outputs after
reset, the abstract, GDS and Liberty read-backs, the SLVT share, the spare report, the DRC window
around the change, timing by class, bench figures and the power report. The run took 34 minutes.

Its final DEF, GDS and netlist equal run 37's byte for byte, and views/2.6 equals the build. CI
(.ci/run in a clean clone with an empty HOME) passed 8 of 8 on 37ad4ff in 15 minutes.
