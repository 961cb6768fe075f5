Run 21: release 2.1
===================

``make signoff SIGNOFF_ARGS=--release`` ran at commit 1e6c133 from a clean clone with an empty
build folder, beside the specification's lock of today, with four threads in the flow and eight
in sign-off. It built release 2.0's layout to GDS with its hand-off views and pictures, ran the ECO
on it with the ECO's views, signed off release 2.1 with the release bars, and ran the own checks
on both layouts, the table of path classes and the bench figures. It took 78 minutes and exited
0.

::

    SIGNOFF PASS cobija_bf_2_1: 32 passed; not applicable: antenna, levels

With the release bars every check ran. Lock, rebuilt, frozen, goals, faults and record were
judged::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       16 of 16 items passed

Both layouts are byte for byte those of the working tree's build of run 20, and the start
layout's timing views and abstract are those of release 2.0 (views/2.0/, views/1.1/), so the start
is run 18's layout and the figures of run 20's record are release 2.1's:

====================  ================================================================
File                  SHA-256
====================  ================================================================
2.0's final.def       803a44d42b3c419afa903a716bd7dc8f4cc07cb8e9c68922c4f0e126519194f2
2.0's final.gds       57885bfe6756f78ba0dbf7ad201e84b634674ee713edda7e20b1d876989e9f08
2.1's final.def       4d9221c430076ce06dced492142b64d25a0a119357636ce012645fc9f6880629
2.1's final.gds       d6c7d40084eb82ca7c9f05ef4ae5c50fac69dd1b7729a6620be20153daf42b65
====================  ================================================================

The own checks passed on both layouts: scan shift through the eight chains, unknown outputs
after reset, the slice report (1,904 registers 0.000 um from their sites), the SLVT share (12.1%
of 57,934 cells for 2.0 and of 57,975 for 2.1) and report, the floorplan check, and the read-back
of the abstract, the GDS and the four timing views of each, with every bad case failing on its
expected line. The ECO's own bad cases failed as they must. ``make timing_classes`` left no class
under 30 ps (pk_tready input the worst, +30.5 ps), and ``make bench_figures`` gave 1,014 of 1,014
lines, 557 of 557 branches and the three survivors of run 20.

Not part of ``make signoff``, ``make mutant_proofs`` ran in the same clone after it (below).
Releases 1.0, 1.1 and 2.0 were not rebuilt in this run; their commands and clones are those of
runs 09, 11 and 18.

Hand-made mutants
-----------------

``make mutant_proofs`` in the same clone first ran the script's bad case, which failed as it
must (``FAIL  clamp_half_up  lane  exit 1 (NOT-EQUIVALENT), expected 0``), and then the seven
jobs::

    PASS  clamp_half_up        lane       exit 0 as expected, 10 s
    PASS  round_half_up        lane       exit 1 as expected, 9 s
    PASS  clamp_floor          lane       exit 1 as expected, 16 s
    FAIL  flag_no_reset        cobija_bf  exit 2 (report says INCONCLUSIVE with exit 2), expected 0, 611 s
    PASS  flag_no_reset        gather     exit 1 as expected, 8 s
    PASS  flag_never_cleared   gather     exit 1 as expected, 7 s
    PASS  flag_cleared_late    gather     exit 1 as expected, 7 s
    6 passed, 1 failed

The target exits 2 on the undecided proof, which tb/pending lists. The proofs run on rtl/, since
both mutants lie in the lane and in gather, which the ECO leaves as they are.
