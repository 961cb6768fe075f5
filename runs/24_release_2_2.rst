Run 24: release 2.2, clean checkout
===================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit 4417f05 with an empty
build folder and the specification's lock beside it, with the default four threads in the
router and eight in sign-off, and ended in 68 minutes with exit status 0. The flow rebuilt the
layout from synthesis on, and its final DEF, GDS and the four timing views came out byte for byte
those of run 23, so the figures of run 23 (runs/23_power_release_record.rst) are release 2.2's::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  goals        11 of 11 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cobija_bf_2_2: 31 passed; not applicable: frozen, antenna, levels

With the release bars every check ran. Frozen has nothing to judge, since 2.2 is a new layout,
ASAP7 has no antenna rules, and the block holds no hardened block for the levels check. The
project's own checks passed on the same build: scan shift through the eight chains, unknown
outputs after reset on the synthesized and final netlists, slice registers within 2 um, the SLVT
share (1.1%, target 7%) and report, the recovery's bad case, the floorplan check, the read-back of
the abstract, GDS and timing views, the path classes, the coverage and mutant figures by unit, and
the power report with the leakage target (0.0435 mW, target 0.090 mW).

Not run in this release: ``make mutant_proofs``, whose proof of the gather-flag mutant was
undecided on release 2.1 and whose RTL is unchanged.
