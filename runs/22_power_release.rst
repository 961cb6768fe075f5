Run 22: first layout of release 2.2, memory clock gates and leakage recovery
===========================================================================

Release 2.2 is a new layout from rtl/ at commit d43ead6: release 2.1's function, each memory's
clock behind a clock gate enabled by its own ce, and the flow's recovery stage (12_recover) after
the ECO stage. The whole flow ran with eight threads from synthesis on, then ``make signoff`` with
eight threads in sign-off. Two earlier flow runs of the same day, with the gates in the SRAM
wrappers and then with ICGx4 gates, were judged at global route and by the flow's own reports
only; the findings of the review (doc/design_review.rst, rows 51 to 58) moved the gates into
cobija_bf and sized them to ICGx8DC before this run.

Layout
------

============================  =================  =================
Figure                        Release 2.1 (21)   Run 22
============================  =================  =================
Placed cells                  57,975             57,100
Cell area                     8,546.05 um2       8,409.41 um2
SLVT share (cells)            12.1%              1.1%
Setup at SS, func             +30.5 ps           +22.0 ps (pk_tready input)
Setup at SS, shift            +197.1 ps          +161.1 ps
Hold at FF                    +10.5 ps           +10.1 ps (u_pk_out)
Power at the workload, TT     68.79 mW           44.45 mW
Static drop (worst rail)      1.76%              0.90%
============================  =================  =================

The recovery stage logged, on parasitics extracted from 11_eco's DEF::

    before: SLVT 14.46% of 57100 cells (8254)
    before: leakage 0.0913 mW in the standard cells, 0.0731 mW of it in SLVT
    before: setup WNS at SS 23.3 ps in func, 161.0 ps in shift
    swap pass 1: 7622 swapped in all, 0 taken back for hold
    after: SLVT 1.11% of 57100 cells (632)
    after: leakage 0.0315 mW in the standard cells, 0.0067 mW of it in SLVT
    after: setup WNS at SS 24.0 ps in func, 160.9 ps in shift
    after: hold WNS at FF 10.1 ps in func, 10.1 ps in shift

The stage's leakage is at TT with the timer's default activity. At the workload, power_report.py
reads 0.0436 mW for the standard cells from sign-off's power.

Memory clocks
-------------

Each gate is fed one level above the leaves, as 2.1's BUFx12f was. Arrival and slew at the macro's
clk pin, from the final clock reports (``make clock_report``), against release 2.1's layout read by
the same script:

=========  =================  =================  =================  =================
Memory     2.1 SS (ps)        2.2 SS (ps)        2.1 FF (ps)        2.2 FF (ps)
=========  =================  =================  =================  =================
chbuf0     231.1, slew 26.2   205.7, slew 33.0   139.7              125.2
chbuf1     233.2              218.2              141.7              138.3
spec0      225.3              213.7              135.9              130.8
spec1      233.2              227.5              144.3              141.7
tapmem0    237.0              225.7              148.1              143.5
tapmem1    236.9              220.0              148.0              137.9
tapmem2    237.8              236.3              148.9              151.2
tapmem3    237.8              236.3              149.0              151.1
=========  =================  =================  =================  =================

Slew at every memory pin is 33.0 to 34.5 ps at SS, inside the view's table (227 ps). The
registers' mean arrival is 190.1 ps at SS, against 207.9 ps in 2.1.

Path classes
------------

``make timing_classes TIMING_AGAINST=<2.1's timing/func>`` gives setup at SS and hold at FF by
class, against run 21. The three classes of the plan:

=====================================  =========  ========  ==========
Class                                  Budget     Run 21    Run 22
=====================================  =========  ========  ==========
memory clock gate enables, setup SS    +50 ps     none      +200.2 ps
memory read-out, setup SS              +80 ps     +102.5    +133.9 ps
memory inputs, hold FF                 +8 ps      +17.5     +17.2 ps
=====================================  =========  ========  ==========

The recovery spends setup down to its 25 ps guard band, so most compute classes moved from +30
to +100 ps in 2.1 to +22 to +27 ps (runs/22_timing_classes.txt holds both tables).

Power by class
--------------

``make power_report`` on this sign-off (mW, TT, workload)::

    memories' clock pins                 1.898    4.3%
    memories' other pins                 0.135    0.3%
    assumed memory power                31.800   71.5%
    memory leakage                       1.031    2.3%
    clock tree                           2.281    5.1%
    registers                            4.902   11.0%
    combinational logic                  2.362    5.3%
    standard-cell leakage, RVT and LVT   0.034    0.1%
    standard-cell leakage, SLVT          0.009    0.0%
    total                               44.452  100.0%

The memories' clock pins fell from 25.834 mW to 1.898 mW, as the report on release 2.1
predicted to the microwatt, because every memory now gets an edge exactly in its enabled cycles.

Checks of the stopped memories
------------------------------

The RTL's new checks were each seen to fail. Three are sign-off faults that must fail bench run 1:
S1's gate left open (an edge without an access), channel buffer 0's gate shut for reads (an access
with its clock stopped) and tap memory 0's AHB owner a cycle late (a request that does not reach
its memory). Each consumer's check was also moved by one cycle in a scratch copy of rtl/, outside
the repository, and run 1 (run 7 for tap_access, whose reads come from AHB) stopped on it:

===============  =======================================================  ========================
Check            Scratch change                                           Result
===============  =======================================================  ========================
interp           grid map read expected at step 8 j + 1, not 8 j          assertion failed, run 1
fft_seq          takes checked one cycle after the group read, not two    assertion failed, run 1
tap_access       read expected in the cycle of the take                   assertion failed, run 7
bf_core, taps    group 38's exemption removed                             assertion failed, run 1
bf_core, bank    group 38's exemption of lane 4's bank word removed       assertion failed, run 1
cobija_bf,       the other half of the channel buffer taken as read       assertion failed, run 1
channel buffer
peak_search      takes checked one position further (268)                 assertion failed, run 1
===============  =======================================================  ========================

Sign-off
--------

::

    PASS  goals        11 of 11 items passed
    PASS  faults       8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL cobija_bf_2_2 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Record failed only because runs/signoff.csv had no row for the new configuration. Of the own
checks, scan shift (8 chains), unknown outputs after reset, the abstract, GDS and Liberty
read-backs passed. The SLVT report failed::

    report_slvt: 1 SLVT cell(s) with 100 ps or more of setup slack at SS could go back to LVT
    u_peak_search.line[1044]$_DFF_P_   SDFHx1_ASAP7_75t_SL   119.3  none: the swap keeps every check

The stage had refused that flop in its one pass, for a setup check whose outcome depended on the
order of the swaps, and retried only cells refused for hold. It now retries every refused cell
until a pass swaps nothing more. make stopped at the failed report, so the own checks after it
(the recovery bad case, the 7% SLVT target, the floorplan check) did not run here.

Coverage and mutants
--------------------

Lines 1,024 of 1,024 and branches 584 of 585 were covered, against 100% and 100% (557 of 557) in
run 20. The miss is lane.v:197, the saturation of an FFT butterfly, which release 2.1 reached only
through the random read data that sign-off's build gives a disabled memory. The bound in
tests/cases/README.rst (every FFT point stays under about 23,200 against the clamp's 32,768)
shows that no legal input reaches that branch, and a scratch probe of the model's butterflies,
outside the repository, saw none above 20,844 over 2,760 full-scale and random detections. Mutants: 29 of 30 caught or proved over
all modules (96.7%) and 18 of 20 in control logic (90%), as in run 20. ``make bench_figures`` by
unit::

    unit            line points   branches  mutants  caught  equiv  other
    ahb_slave             10/10      67/67        6       5      1      0
    bf_core                 3/3      43/43        1       1      0      0
    clk_gate                0/0        0/0        1       1      0      0
    cobija_bf               2/2      26/26        3       2      0      1
    det_ctrl                3/3      20/20        5       5      0      0
    det_in                  4/4      27/27        4       4      0      0
    fft_seq               14/14      90/90        3       2      0      1
    gather                15/15      45/45        7       7      0      0
    interp                16/16      41/41        3       3      0      0
    lane                  14/14      27/28        4       3      1      0
    peak_refine             7/7      41/41        4       3      0      1
    peak_search           26/26      61/61        1       1      0      0
    pk_out                  6/6      13/13        1       1      0      0
    reset_sync              1/1        0/0        1       1      0      0
    sram_256x128            0/0        0/0        1       1      0      0
    sram_256x64             0/0        0/0        1       1      0      0
    srt_div                 7/7      33/33        1       1      0      0
    sync_2ff                1/1        0/0        1       1      0      0
    tap_access              4/4      35/35        2       2      0      0
    tap_seq                 5/5      15/15        2       2      0      0
    branch points 584 of 585, as sign-off counts them
    sign-off lines 1024 of 1024
    units with mutants not caught or proved: {'fft_seq': 1, 'peak_refine': 1, 'cobija_bf': 1}

The survivors:

- fft_seq.v:226, as in runs 17 and 20 (only the spectrum memories' write data in cycles without a
  write changes).
- peak_refine.v:78, as in runs 17 and 20 (argued equivalent, proof undecided in run 20).
- cobija_bf.v:265, input_half stuck at 1 in channel buffer 1's enable. Channel buffer 1 is then
  read at the input address while det_in writes half 0, with its write enable unchanged, so the
  memory gets an extra read and its clock an extra edge, and nothing else changes: the mutant
  changes only power. No port sees it, and the checks of an edge without an access see an access.
