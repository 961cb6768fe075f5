Run 18: release 2.0
===================

``make signoff SIGNOFF_ARGS=--release`` ran at commit b715d02 from a clean clone with an empty
build folder, beside the specification's lock of today, with four threads in the flow and eight
in sign-off. It built release 2.0 to GDS, its hand-off views and pictures, signed it off with the
release bars, ran the own checks and wrote the table of path classes. It took 47 minutes
and exited 0.

::

    SIGNOFF PASS cobija_bf_1200: 30 passed; not applicable: frozen, antenna, levels, faults

With the release bars every check ran. Lock was judged against today's lock, and rebuilt, goals
and record were judged too::

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed

The final DEF and GDS, the abstract and both timing views are byte for byte those of run 17, so
the figures of run 17's record are release 2.0's, and the record check held this run's figures
within 2% of those that run 17 recorded. The abstract is byte for byte release 1.1's.

The own checks passed: scan shift through the eight chains (1,217, 1,216, 1,217, 1,216, 1,217,
1,216, 1,216 and 143 flops), unknown outputs after reset, the slice report, the SLVT share
(12.1% of 57,934 cells) and its two bad cases, the SLVT report, the floorplan check, and the
read-back of the abstract, the GDS and both timing views. Every bad case failed with its expected
line. ``make timing_classes`` wrote the table of run 17's record again and failed its bad table.

Releases 1.0 and 1.1 were not rebuilt in this run. Their rebuild is the command of their release
runs, 09 and 11, at their commits, in a clone with no lock beside it, since today's lock holds
the grade's limits and release 1.1's bench, which those commits lack. A clone of 1dd49f7 set up
that way gave, after ``make eco_src``, lock as not applicable, since no lock stands beside the
clone, and::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 52 s

The unit benches were run on HEAD's RTL outside sign-off (tb/unit/run_a1.sh, run_a2.sh, run_b.sh
and run_c.sh). All pass but peak_tb in run_b.sh, which misses in 9 of its 33 runs (cases
clipped, random and saturation, at three stalls) on bit 57 alone. Its expected beats come from
each case's out.hex, whose CLIPPED bit is set by det_ctrl and pk_out, outside that bench. The
bench is locked, so the miss stays in and is listed in tb/pending.
