Run 07: whole sign-off with the crossings and allowed ports listed
==================================================================

The layout of run 06 was signed off again after the configuration listed the crossing schemes,
the reserved output bits and the unused AHB inputs (runs/06_first_signoff.rst), and the run
recorded its figures in runs/signoff.csv. Nothing in rtl/, constraints/ or flow/ changed between
the two runs.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS cobija_bf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout all pass (make own_checks): the scan shift
simulation through the eight chains of the final netlist, no control output unknown after
reset, 1,904 slice registers at 0.000 um from their sites, SLVT at 21.7% of cells, the floorplan
and scan check, and each check's bad inputs failing as expected.

What was not judged: antenna (the kit has no antenna rules), DRC outside the 69 of 342 windows
that the deck sampled, and power and drop beyond the estimates that the typical-only SRAM
views and the stated SRAM powers allow.
