Integration notes
=================

These notes are for the chip team that places `cobija_bf`. The block is one flat ASAP7 hard
macro with eight SRAMs, built at LANES = 5.

Views
-----

``make handoff`` writes the views below into build/handoff/ from the final database.

=========================  ==============================================================
File                       Content
=========================  ==============================================================
cobija_bf.gds              layout, kit cells as instances, memories as empty boxes
cobija_bf.lef              abstract with pins and obstructions on M1 to M7
cobija_bf_slow.lib         timing view at SS, 0.63 V, 100 C
cobija_bf_fast.lib         timing view at FF, 0.77 V, 25 C
cobija_bf.v                final netlist with scan
cobija_bf_slow.spef,       parasitics per corner
cobija_bf_fast.spef
cobija_bf_func.sdc,        sign-off constraints by mode
cobija_bf_shift.sdc
=========================  ==============================================================

Each timing view is written in a session with one corner loaded, from an SDC without the
driving-cell lines, so that the fast view keeps the fast clock-to-output and the clock port's
driver is not counted into every arc. The memories have only a typical view, so every figure
that rests on them is an estimate.

Outline and pins
----------------

The die is an L with a bounding box of 179.496 x 188.460 um. The north-east notch,
53.838 x 75.330 um, is left to the CFAR detector. Die area is counted over the bounding box
(33,828 um2).

==================  ============================================================
Edge                Pins
==================  ============================================================
notch, west and     det_* (the CFAR detector abuts them)
south edges
south               pk_* toward the tracking DSP, clk and rst_n left of centre
west                h* (AHB-Lite) and scan_*
==================  ============================================================

Signal pins are on M4 and M5. Nothing of the block is above M7.

Clocks and resets
-----------------

clk (943 ps) and hclk (2 ns) are asynchronous. The port budgets of the specification count from
the mean clock arrival at the block's registers, so the chip's tree must deliver clk and hclk to
the ports with the latency that the timing views give.

============  ===========  ===========================================================
Interface     Budget       Note
============  ===========  ===========================================================
det_*         330 ps       in and out, against clk
pk_*          520 ps       in and out, against clk; pk outputs come from flops
h*            1.0 ns       in and out, against hclk
scan_*        3.0 ns       in and out, 30% of the 10 ns shift period
============  ===========  ===========================================================

- rst_n may be asserted and released at any time. The block samples it on clk in both
  directions, so it must stay low for at least three clk cycles.
- hresetn must be released synchronously to hclk, as an AHB fabric does. It is timed as an AHB
  input.
- In shift mode scan_en is 1, both clocks run at 100 MHz and both resets are held high. scan_en
  must change only while both clocks are stopped.

Scan
----

Eight chains run from scan_in[i] to scan_out[i]: chains 0 to 6 on clk with 1,216 flops each and
chain 7 on hclk with 143. The scan flops have only an inverted output, so a chain inverts at
every hop. The reset synchronizer and the first stage of every synchronizer are off the chains.

Power
-----

The supply pins are the block's M7 straps of VDD and VSS. The chip's M8 straps run across them
and feed the block at their crossings. Sign-off feeds only those crossing points, at an assumed
chip pitch of 40 um between two M8 straps of one net, with VDD and VSS alternating every 20 um;
scripts/feed_points.py writes them into signoff/cobija_bf.power.toml.

The static drop limit of 3% of each rail is held by the block alone, from its own M7 pins down
to the cells. The drop in the chip's M8 and M9 is the chip's budget and comes on top. A chip
that feeds the block at a wider pitch than assumed must rerun the block's drop analysis with its
own feed points.

Power at the workload's activity assumes 3 mW for each 256x64 SRAM and 5 mW for each 256x128
SRAM, 28 mW in all.
