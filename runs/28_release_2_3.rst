Run 28: release 2.3, clean checkout
===================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit 12212f9 with an empty
build folder and the specification's lock beside it, with four threads in the router and eight in
sign-off, and ended in 68 minutes with exit status 0. The flow rebuilt the layout
from synthesis on, and its final DEF, GDS, spare record and the four timing views came out byte
for byte those of run 27, so the figures of run 27 (runs/27_spare_release_record.rst) are release
2.3's::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       10 of 10 items passed, 362 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cobija_bf_2_3: 31 passed; not applicable: frozen, antenna, levels

With the release bars every check ran. Frozen has nothing to judge, since 2.3 is a new layout
(the metal-only trials of run 26 judge it against this one), ASAP7 has no antenna rules, and the
block holds no hardened block for the levels check. The project's own checks passed on the same
build: scan shift through the eight chains, unknown outputs after reset on the synthesized and
final netlists, slice registers at 0.000 um, the SLVT share (1.1%, target 7%; LVT 19,783, RVT
37,138, SLVT 640) and report, the recovery's bad case, the floorplan check, the read-back of the
abstract, GDS and timing views, the spare report and its five bad cases, the path classes, the
coverage and mutant figures by unit, and the power report with the leakage target (0.0415 mW,
target 0.090 mW)::

    PASS spare report: 1095 recorded cells, every check passed
    PASS slvt_share 1.1% of 57561 cells (at most 7%): LVT 19783, RVT 37138, SLVT 640
    Standard-cell leakage is 0.0415 mW, within the target of 0.090 mW.

``make revision_equiv`` ran at 12212f9 in the working tree and passed: the RTL equals release
2.2's with the revision at 0, and revision 1 is refuted at hrdata[8]. CI (.ci/run from a clean
clone with an empty HOME) passed at 12212f9 in 10.5 minutes, all five steps.

Not run in this release: ``make mutant_proofs``, whose proof of the gather-flag mutant was
undecided on release 2.1 and whose RTL is unchanged, and the metal-only trials, which are not part
of the release build (run 26).
