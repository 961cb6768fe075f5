Run 19: the new reset runs on release 2.0's RTL
===============================================

The bench of release 2.1 (commit d9c59ef) adds to run 9 the counters around a compute reset and
to run 10 a held fabric reset and a sweep of short ones before a start (tb/README.rst). We ran all
12 runs with tb/run_bench.sh in Verilator at 943 and 833 ps, on rtl/, which is release 2.0's RTL,
and on the copy that eco/fabric_reset.patch makes (``make eco_src``, ``BENCH_RTL``). The copy
also ran in the four-state simulator at both periods.

========================  ===========  =============================
RTL                       Runs passed  Failing
========================  ===========  =============================
rtl/ (release 2.0)        10 of 12     9 (19 failures), 10
fixed copy (release 2.1)  12 of 12     none, at both periods and in
                                       both simulators
========================  ===========  =============================

Run 9
-----

Each line is a packet or an input error placed at an offset from the first clk edge that samples
rst_n low. On release 2.0's RTL seven packets that ended from offset -2 to 1 were not counted,
and twelve input errors shown from offset -3 to 0 did not set PACKET_ERROR::

    BENCH FAIL DETECTIONS after the compute reset with pk_tready rising for the last beat of
      detection 0 at offset 0,  as the first packet: DETECTIONS reads 00000000, expected 1 ...
    BENCH FAIL BUSY and PACKET_ERROR after the compute reset with the error of a one-beat packet
      due at offset -1,  as the first error: 0x0008 reads 00000000, expected 00000004 ...

The clk side sends a packet and an error to the hclk side as edges of two toggle registers. The
compute reset cleared both toggles, and the hclk side masked every edge while it saw the compute
reset, so that the clear would not count. An edge made in the last cycles before the reset
reached the hclk side inside that mask and was lost with the clear.

Run 10
------

With hresetn held low for 2,000 hclk cycles, the running detection gave its packet, and then the
engine started detection 3 from the channel buffer with THRESHOLD still at FFFF::

    BENCH FAIL TUSER 8009 beat 0: got 0100000000000000 (EMPTY), expected 000008dd04010499 ...
    BENCH FAIL held fabric reset: 2 packets while hresetn was low, expected exactly the one of
      detection 1

The fabric reset clears CTRL on hclk, but the compute side keeps its copy of ENABLE until the
next configuration push, and the push cannot launch while hresetn is low.

Fix
---

eco/fabric_reset.patch clears both toggles with the synchronized fabric reset instead of the
compute reset, masks their edges on the hclk side only while the fabric reset makes its round
trip, and clears ENABLE on the clk side while it sees the fabric reset. The interface states the
two windows that follow (doc/interface.rst, Resets). rtl/ stays release 2.0's, so the fix goes in
by the ECO of run 20, and tb/pending lists the miss of rtl/.

Two sign-off faults take parts of the fix back: fix_toggle_compute_reset (the toggle cleared by
the compute reset again) fails run 9 with 13 detections counted for 10, and fix_enable_kept fails
run 10 as release 2.0 does.

While the new checks were brought up, three faults of the bench itself were found and fixed
before the runs above: DETECTIONS was read while the last packet's edge was still crossing
(now 6 hclk cycles after it), a packet that ended inside the fabric reset's round trip was
required to count, and a beat taken at the first edge that samples rst_n low was not seen by the
driver. The sweep was cut from 40 to 10 cycles before the start, which keeps both sides of the
third-edge boundary and the run's time in bounds.
