Run 05: sign-off's mutation run on the RTL
==========================================

The first mutation run stopped before drawing mutants: with no mutant on, every bench run
failed on the RTL as the mutation flow reads it, with EMPTY packets where peaks were expected.

::

    ERROR mutants      0 of 1 items passed, 78 s
        error run: with no mutant on, run test=workload,case=workload of cobija_bf_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL TUSER 8000 beat 0: got 0100000000000000
        (EMPTY), expected 0000fd0f0f1104cf

What was run to find the cause:

- The bench passes on the RTL with the kit's memory models and random initial values
  (--x-initial unique), so the RTL holds no dependence on start values.
- Each module read by Yosys and written back by Yosys, in place of its source, passes the
  workload run; so does the whole design flattened by the same Yosys script that the mutation
  flow runs, written by Yosys's own writer.
- The mutation flow's own model of that same netlist computes a different spectrum from the same
  tap memory contents (probed in the memories).

The interpolator's one indexed part-select write into its 128-bit write register was the
construct the model rendered wrongly. Written as a loop over the four slots, the same logic
passes, and the mutation check passes:

::

    PASS  mutants      2 of 2 items passed, 170 s
        note: survivor 0 (all): rtl/fft_seq.v:226 ... capture_upper
        note: survivor 90 (control): rtl/ahb_slave.v:230 ... push_pending
        note: survivor 103 (control): rtl/peak_refine.v:78 ... count_held

The three survivors are answered in the bench (see tb/README.rst).
