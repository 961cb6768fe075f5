Run 23: release 2.2's layout, recorded whole sign-off
=====================================================

The layout of run 22 was rebuilt from its ECO stage with the recovery stage's retries (commit
54087f6): three passes swapped 7,627 cells to LVT and kept 627 SLVT cells, against 7,622 and 632.
The timing views were written again (commit d7e37ac), and ``make signoff SIGNOFF_ARGS=--record``
ran at commit 6707435 with eight threads in sign-off, which wrote the figures of
signoff/cobija_bf_2_2.toml to runs/signoff.csv::

    PASS  goals        11 of 11 items passed
    PASS  faults       8 of 8 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cobija_bf_2_2: 30 passed; not applicable: frozen, antenna, levels, record

=====================================  =================  =================
Figure                                 Run 22             Run 23
=====================================  =================  =================
Setup at SS, func / shift              +22.0 / +161.1 ps  +22.0 / +161.1 ps
Hold at FF                             +10.1 ps           +11.0 ps
Power at the workload                  44.452 mW          44.451 mW
Static drop, VSS / VDD                 0.90% / 0.75%      0.90% / 0.75%
SLVT cells                             632 (1.1%)         627 (1.1%)
Cell area                              8,409.41 um2       8,409.41 um2
=====================================  =================  =================

The goals of the configuration were all met: setup at least +15 ps, hold at least +8 ps, power at
most 54.0 mW, cell area at most 8,546.05 um2, drop below 1.764%, 1,648 cycles a detection, and the
eight SRAMs' 7,022.4 um2.

The SLVT report now lists one SLVT cell on a path with 100 ps or more of setup slack, with its
reason::

    u_pk_out.beat[0][18]$_DFFE_PP_  SDFHx2_ASAP7_75t_SL  107.4  setup: 19.2 ps at u_pk_out.beat[0][18]$_DFFE_PP_/D after a swap, 22.1 ps before
    1 SLVT cell(s) with 100 ps or more, 0 of them without a reason to stay SLVT

The flop's output has 107 ps to spare, but its LVT twin's larger setup time would take its own D
input from +22.1 to +19.2 ps, under the guard band. Review row 35 is closed with that.

Bench on the RTL
----------------

Beside sign-off's bench check, tb/run_bench.sh ran at commit 4417f05 on rtl/: all 12 runs pass in
Verilator and in the four-state simulator, at 943 ps and at 833 ps. The unit benches
(tb/unit/run_a1.sh, run_a2.sh, run_b.sh and run_c.sh) pass, and tb/x_after_reset_tb.sv, run on the
RTL with the memory and clock-gate models in the four-state simulator, ends with
``X-AFTER-RESET PASS``, as it does on the synthesized and final netlists (own checks).
