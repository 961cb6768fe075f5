Integration notes
=================

These notes are for the chip team that places ``cobija_bf``. The block is one flat ASAP7 hard
macro with eight SRAMs, built at LANES = 5. Figures come from the release run named in the
README unless a section names another run.

Views
-----

``make handoff`` writes the views below into build/handoff/ from the final database, and ``make
eco25_handoff`` writes those of release 2.5 into build/eco25/handoff/. The abstract and the timing
views of the release are also committed in views/, and sign-off holds them equal to the ones
just built.

=========================  ==============================================================
File                       Content
=========================  ==============================================================
cobija_bf.gds              layout with the kit's cells merged in; the memories are empty
                           cells that the chip must fill
cobija_bf.lef              abstract: the L by obstructions on M1 to M7, pins, M7 straps
cobija_bf_slow.lib         functional timing view at SS, 0.63 V, 100 C
cobija_bf_fast.lib         functional timing view at FF, 0.77 V, 0 C
cobija_bf_shift_slow.lib   scan shift timing view at SS (from release 2.1)
cobija_bf_shift_fast.lib   scan shift timing view at FF (from release 2.1)
cobija_bf.v                final netlist with scan
cobija_bf_slow.spef,       parasitics per corner
cobija_bf_fast.spef
cobija_bf_func.sdc,        sign-off constraints by mode
cobija_bf_shift.sdc
flow/place_slices.tcl      the slice-placement script, with flow/settings.tcl
cobija_bf_spares.tsv       spare map (views/2.3/, from release 2.3): each spare and revision
                           cell with master, place, orientation, cluster, clock and role
=========================  ==============================================================

The project's own checks read the views back: ``make abstract_check`` holds the abstract to the
final DEF (outline, notch, pins, supply pins), and ``make gds_check`` holds the stream to it (one
top cell ``cobija_bf``, kit cells drawn, the memories present as empty cells, nothing in the
notch). Each check fails on the bad copies that it derives at check time.

GDS
~~~

The stream has ``cobija_bf`` as its only top cell. The layouts of the kit's standard cells are
merged in from the kit's GDS. The two memory masters are written as empty cells of their own
name, so the chip must supply the layouts of:

=================  ======  ==========================
Cell               Placed  Role
=================  ======  ==========================
fakeram_256x64     6       channel buffers C0 and C1, tap memories T0 to T3
fakeram_256x128    2       spectrum memories S0 and S1
=================  ======  ==========================

Abstract
~~~~~~~~

The router's own abstract writer works from the bounding box: it obstructed the notch, M8, M9
and the implant layers, and laid obstructions over the pins. The abstract is therefore written
by the project's own script (flow/abstract.tcl). The kit's technology LEF has no OVERLAP layer,
so the L cannot be given as overlap geometry. SIZE
is the bounding box, and the L is drawn by the obstructions instead. On M1, M2, M3 and M6, which
carry no pins, the obstruction is one polygon equal to the die's. On M4, M5 and M7 it is a set of
rectangles over the L that leaves each pin clear by that layer's minimum spacing, with a channel
from each signal pin to its die edge so that a chip wire can come in on the pin's track. Nothing
is obstructed in the notch or above M7. Every obstruction carries DESIGNRULEWIDTH at the layer's
minimum width, because a router otherwise applies the wide-metal spacing to the large shapes
and cannot reach the pins. A placer that reads only SIZE still sees the notch as taken, so the
CFAR detector must be placed in it by coordinates.

Release 1.1
-----------

Release 1.1 adds CLIPPED, bit 57 of pk_tdata (interface note, Peak output), by an ECO on release
1.0's routed layout. ``make eco_handoff`` writes its views into build/eco/handoff/, and the
abstract and timing views are committed in views/1.1/. For the chip this changes:

- pk_tdata[57] is now driven by a register. Both timing views gain its clock-to-output arcs, and
  the 19 reserved bits of 1.0 become 18. At SS the arc is 471.6 ps (rise, maximum) against 399.5
  ps for pk_tdata[56] and 373.4 ps for pk_tdata[0], and at FF 244.6 ps against 216.2 and 205.3,
  because the new register drives the pin through an inverter and the port buffer of 1.0. The
  block's own port check leaves 99.2 ps of the 520 ps budget at SS (run 10).
- The layout holds 300 more cells and 708 rerouted nets. No start cell moved, the outline,
  pins, obstructions and supply straps are those of 1.0, and the abstract is byte for byte
  1.0's, so the chip's floorplan, pin connections and grid stay as they are.
- The three new registers are off the scan chains. The chains, their lengths and the scan
  protocol are those of 1.0.
- ID still reads 0xCB0F_0005, so software cannot tell the releases apart from the block. The
  chip's own identification must say which release it holds.

The other sections hold for both releases. Their figures come from release 1.0's run, and run
10 gives the same sign-off slacks for 1.1.

Release 2.0
-----------

Release 2.0 is the block's 1.2 GHz grade: the compute clock at 833 ps, release 1.1's function, and
a new layout in the same outline. ``make handoff`` at HEAD writes its views into build/handoff/,
and its two timing views are committed in views/2.0/. Figures in this section come from the
release run of 2.0 (README), whose layout equals that of run 17.

The chip keeps:

- The abstract. It is release 1.1's byte for byte (views/1.1/cobija_bf.lef): outline, notch,
  obstructions, every pin with its layer and shape, and the M7 supply straps. The flow places the
  pins from that file, and sign-off holds the abstract that it builds equal to it. The chip's
  floorplan, pin connections and grid stay as they are.
- The supply feed. With the M8 straps of each net 40 um apart, as for 1.x, the worst static drop
  is 1.76% on VSS (12.4 mV), against 1.57% in 1.x, with the grade's SRAM powers.
- The port budgets in ps (330, 520 and 1,000 ps), the reset rules, the AHB map and ID, which still
  reads 0xCB0F_0005. Software cannot tell 2.0 from 1.1, so the chip's own identification must
  say which grade it holds.
- The slice-placement script and its settings.

The chip changes:

- The clock. clk is constrained at 833 ps in functional mode. The crossings keep their bound of
  one compute period, now 833 ps, in both modes, and rst_n keeps a maximum delay of 833 ps. The
  scan ports' functional budget is 30% of the period, 250 ps on clk.
- The timing views, views/2.0/cobija_bf_slow.lib and cobija_bf_fast.lib, with the same derate
  rule as 1.x: the chip derates the block's instance by 1.05 late and 0.95 early on the delay
  arcs. ``make liberty_check`` finds every arc within 1.1 ps (SS) and 0.7 ps (FF) of the block's
  own timing, over 1,272 arcs at each corner.
- The clock insertion. The tree is new, and the chip's tree should reach the block's clock pins
  earlier than its own registers by about the mean below (port check of the release run):

  =====  ======  ==========================  ==========================
  Clock  Corner  Registers from the pin      View's clock tree arcs
  =====  ======  ==========================  ==========================
  clk    SS      168.6 to 224.7 ps, mean     168.6 to 224.9 ps
                 193.8 ps
  hclk   SS      66.3 to 85.7 ps, mean       66.5 to 85.9 ps
                 73.8 ps
  clk    FF      100.6 to 142.1 ps, mean     100.5 to 143.7 ps
                 118.5 ps
  hclk   FF      40.6 to 50.3 ps, mean       40.7 to 50.4 ps
                 45.4 ps
  =====  ======  ==========================  ==========================

- Some clock-to-output arcs, in ps (rise, maximum):

  ============  =====  =====
  Port          SS     FF
  ============  =====  =====
  pk_tdata[0]   365.5  210.1
  pk_tdata[56]  387.4  217.6
  pk_tdata[57]  408.7  227.5
  det_tready    463.6  262.1
  hrdata[0]     453.4  231.9
  scan_out[2]   412.9  225.3
  ============  =====  =====

- Power. At the workload's activity and 833 ps the block draws 68.8 mW at the typical corner,
  against 61.1 mW for 1.1. 58.8 mW of it is counted for the memories, with the grade's 3.4 mW for
  each 256x64 SRAM and 5.7 mW for each 256x128 SRAM. Leakage is 1.2 mW. The figure is an estimate,
  as for 1.x.
- The scan chains. The flow stitches them afresh, and the three CLIPPED registers, which 1.1's
  ECO kept off the chains, are on them. The protocol is unchanged, but lengths and polarity differ
  from 1.x, and the chip must regenerate its patterns for the new netlist:

  =====  =====  =====  ======================================
  Chain  Clock  Flops  A bit shifted in leaves
  =====  =====  =====  ======================================
  0      clk    1,217  inverted
  1      clk    1,216  true
  2      clk    1,217  inverted
  3      clk    1,216  true
  4      clk    1,217  inverted
  5      clk    1,216  true
  6      clk    1,216  true
  7      hclk   143    inverted
  =====  =====  =====  ======================================

  The scan shift check on the final netlist reads these lengths and polarities.
- The layout inside the outline: 57,934 placed cells, 12.1% of them SLVT. The worst setup slack
  at SS is +31.0 ps and the worst hold at FF +10.5 ps.

Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with one functional ECO, the fabric reset fix of the
plan (eco/fabric_reset.patch). It changes the next-state logic of 23 registers, DETECTIONS,
PACKET_ERROR and the compute side's detection and error toggles, and clears ENABLE on the compute
side while the fabric reset is seen there. The ECO adds 108 cells, moves no start cell and keeps
every register on its scan flop, so the chains are 2.0's. Figures in this section come from the
release run of 2.1 (README).

The chip keeps the abstract (views/1.1/cobija_bf.lef, byte for byte), the supply feed, the port
budgets, the AHB map and ID, and the scan chains and their protocol. Software sees the fix as the
reset rules of the interface note (Resets), and cannot tell 2.1 from 2.0 by ID.

The chip changes:

- The functional timing views, views/2.1/cobija_bf_slow.lib and cobija_bf_fast.lib, rebuilt from
  the ECO's database with the same derate rule. ``make eco_own_checks`` finds every arc within
  1.07 ps (SS) and 0.66 ps (FF) of the block's own timing, over 1,272 arcs at each corner.
- The scan shift mode's timing views, views/2.1/cobija_bf_shift_slow.lib and
  cobija_bf_shift_fast.lib, new in 2.1. They are written from constraints/cobija_bf_shift.sdc
  without its driving cells, with both clocks at 10 ns and scan_en at 1, and hold 1,276 arcs. The
  Liberty check compares them with the block's own timing in shift mode, within 1.07 ps (SS) and
  0.66 ps (FF). rst_n and hresetn have no arcs in them, since shift mode holds both high. Some
  arcs, in ps:

  =====================  ======================  ==============  ==============
  Port                   Arc                     SS              FF
  =====================  ======================  ==============  ==============
  scan_en                setup to clk, fall      897.6           436.9
  scan_en                hold to clk             69.3 to 71.2    54.3 to 63.7
  scan_en                setup to hclk           268.8 to 270.9  135.4 to 137.0
  scan_in[0..6]          setup to clk            -42.3 to 18.0   -36.1 to -12.6
  scan_in[0..6]          hold to clk             54.6 to 108.1   52.6 to 74.3
  scan_out[0..6]         clock-to-output max     376.7 to 458.0  207.8 to 252.2
  scan_out[7]            clock-to-output max     304.1 to 310.1  155.5 to 158.0
  =====================  ======================  ==============  ==============

  The functional views serve functional timing and the capture cycles of a test, whose paths
  are the functional ones with scan_en at 0. The shift views serve the shift cycles only.
  scan_en must still change only while both clocks are stopped (Scan, below), so its setup and
  hold arcs are given for a chip that times it, not as a budget.
- Sign-off's printed shift paths start at the clk port's driving cell, which the views leave out,
  and differed from the views' arcs by about 6 ps on the scan_out ports of release 2.0's layout.
  The Liberty check compares the views with the block's timing from the same SDC without the
  driving cells, as for the functional views.

Release 2.2
-----------

Release 2.2 is a power release with release 2.1's function, a new layout from the RTL in the same
outline, pins and abstract. Each memory's clock now passes a clock gate, enabled only in the
cycles in which that memory is read or written, and a flow stage after the ECO stage swaps SLVT
cells back to LVT where slack allows. Figures in this section come from run 23, the recorded
whole sign-off of the released layout (runs/23_power_release_record.rst), and the clock arrivals
from run 22's layout, whose clock tree run 23 keeps (runs/22_power_release.rst).

The chip keeps the abstract (views/1.1/cobija_bf.lef, byte for byte, and the same file as
views/2.2/cobija_bf.lef), the supply feed, the port budgets, the AHB map and ID, the scan ports and
the shift protocol. Software sees no change, and cannot tell 2.2 from 2.1 or 2.0 by ID.

Power at the workload, in mW at TT, with release 2.1's (run 21) beside it:

==================================  ======  ======
Class                               2.1     2.2
==================================  ======  ======
memories' clock pins                25.834  1.898
memories' other pins                0.183   0.135
assumed memory power                31.800  31.800
memory leakage                      1.031   1.031
clock tree and clock gates          2.430   2.281
registers                           4.922   4.901
combinational logic                 2.474   2.362
standard-cell leakage               0.114   0.043
of it in SLVT cells                 0.090   0.009
total (sign-off's power_mw)         68.788  44.451
==================================  ======  ======

scripts/power_report.py gives the classes from sign-off's power of each instance. The static drop
falls with the power, from 1.76% to 0.90% of the supply (VSS), with the same 40 um feed on M8.
Every figure is an estimate, because the memories have typical views only and their power is the
specification's assumed figure.

The chip changes:

- The timing views, views/2.2/cobija_bf_slow.lib, cobija_bf_fast.lib, cobija_bf_shift_slow.lib and
  cobija_bf_shift_fast.lib, rebuilt from the new layout with the same derate rule, one session a
  corner. The Liberty check compares them with the block's own timing in each mode.
- The scan chains, stitched afresh by location from the new placement. The eight chains keep
  their lengths (chains 0, 2 and 4 with 1,217 flops, 1, 3, 5 and 6 with 1,216, chain 7 on hclk with
  143) and polarity, but not their order, so the chip must regenerate its patterns for the new
  netlist.
- In shift the memory clock gates are held off by scan_en, so the memories get no clock edge,
  keep their contents and hold their read data. In the capture cycles of a scan test a memory is
  clocked wherever the captured state reads or writes it, so a scan test can change the taps and
  the grid map. The chip loads both again after a scan test, before it sets ENABLE.
- The memories' clock arrives through the gates (ICGx8DC) at 205.7 to 236.3 ps at SS and 125.2 to
  151.2 ps at FF, against 225.3 to 237.8 ps and 135.9 to 149.0 ps in release 2.1, with the
  registers' mean arrival at 190.1 ps (SS), against 207.9 ps. Nothing of this shows at the ports.

Release 2.3
-----------

Release 2.3 is the layout from which the base layers would be made. It has release 2.2's function,
grade, outline, pins and abstract (views/2.3/cobija_bf.lef equals views/1.1/cobija_bf.lef byte
for byte), and adds spare cells and a metal-programmable revision field, so that a later fix can
be made in metal alone. Figures in this section come from run 27, the recorded whole sign-off of
the released layout (runs/27_spare_release_record.rst), and the trials from run 26
(runs/26_metal_eco_trials.rst).

What the chip sees
~~~~~~~~~~~~~~~~~~

- ID gains REVISION in bits 11:8 (interface note). It reads 0 in release 2.3, so ID still reads
  0xCB0F_0005, and a part whose metal carries a fix reads its revision there.
- The timing views (views/2.3/cobija_bf_slow.lib, cobija_bf_fast.lib, cobija_bf_shift_slow.lib,
  cobija_bf_shift_fast.lib) are rebuilt from the new layout, one session a corner, and the port
  budgets are unchanged.
- The scan chains are stitched afresh by location. The eight chains keep their lengths (chains 0,
  2 and 4 with 1,217 flops, 1, 3, 5 and 6 with 1,216, chain 7 on hclk with 143) and polarity, but
  not their order, so the chip must regenerate its patterns for the new netlist.
- The spare cells are not in any chain. Their inputs are tied and their outputs open, so none of
  their faults can be tested. ATPG should class the instances named ``spare_*`` as tied or
  unused, so that they do not count against coverage.
- Power at the workload is 44.70 mW against 2.2's 44.45 mW, with the spare flops on the clock trees.

Spare map
~~~~~~~~~

The spare stage places 63 clusters on a 20 um lattice where the registers are, so that every
standard-cell register lies within 25 um of each spare type and of a spare flop on its own clock
(worst 21.3 um, mean 11.4 um). runs/spares.png draws them, and views/2.3/cobija_bf_spares.tsv
lists every cell. A cluster holds:

=====================  =====  =============================================================
Cell (LVT)             Count  Use in a fix
=====================  =====  =============================================================
INVx2                  2      inversion, the polarity after QN
NAND2x1, NOR2x1        2 + 2  gated enables, added terms
AOI21x1, OAI21x1       1 + 1  a missed term in a next state
AO22x1, AOI22x1        2 + 1  a mux, a changed select, the hold mux of a loaded register
XOR2x2                 1      a counter or comparator bit
BUFx4                  1      a long ECO net
DFFHQNx1               2      a register on clk (two more on hclk in 6 clusters near the
                              fabric-clock registers)
TIELOx1                2      the cluster's ties, 18 pins each at most
=====================  =====  =============================================================

The 1,083 spares take 132.09 um2, 1.57% of release 2.2's cell area. Every input but a flop's
clock is on one of its cluster's tie nets, and every output is open. A spare flop's clock pin is
on its clock's root net, balanced by the tree builder as a sink, so a fix that uses it rewires
only D and QN. It has no scan input and no reset.

Revision field
~~~~~~~~~~~~~~

Each revision bit comes from its own TIELOx1 (u_ahb_slave.u_revision.u_bitK_low, K = 0 to 3),
with a TIEHIx1 (u_bitK_high) abutted beside it and its output open, both abutted to the AO32x1 of
the read mux that takes the bit on two pins, in one row near the west edge (x about 10 um,
y 152.5 to 154.4 um). To set bit K, both reader pins move from the low cell's net to the high
cell's. Run 26 set bit 0 so on the routed layout: the two tie nets changed, by three V1 vias with
their M1 pads and five M2 wires each way, every other net and every layer from M3 up unchanged,
and no cell added, moved or resized.

Metal-only ECO
~~~~~~~~~~~~~~

A fix on these base layers is made with flow/metal_eco.tcl (``make metal_eco TRIAL=NAME`` with a
change list in flow/metal_eco/, then ``make metal_eco_signoff TRIAL=NAME``):

1. The change list names the fix's connections. Its gates come from the nearest cluster with the
   type free (the stage picks by the map), and a register from a spare flop on the right clock.
2. The stage reads the base DEF, moves pins between nets, and stops if any cell differs from the
   base in master, place or orientation. Fill is not placed again.
3. Every net but the changed ones is held as special wiring. A changed net keeps its base wiring
   but for the branch to a pin that it lost, and only the changed nets are routed, on M1 to M3.
   The new wiring is spliced into the base DEF, and the stage checks that every held net is byte
   for byte the same and that no shape from V3 up changed.
4. Sign-off's [frozen] check holds the result against the base DEF with keep = ["base_layers",
   "pins", "outline", "clock_tree"] and M4 to M9 held, beside its routing, DRC, LVS, slack and
   electrical checks. DRC's sampled windows may miss the change, so the stage also runs the deck
   on a window around each change.
5. A pin that a net reaches by a via stack from M4 cannot leave that net on M1 to M3: BUSY's pin on
   the read mux is such a pin in this layout (run 26). A fix there takes the signal at another
   point, or releases M4 and holds M5 and above.
6. Timing is closed without resizing or adding a cell: a nearer cluster, a split load, the spare
   BUFx4 for a long net, and spare inverter pairs or a farther cluster as delay for hold.
7. After a fix the part's revision is set the same way, and the patterns are regenerated: a used
   spare flop is a non-scan register and an unknown source in capture for its cone.

Release 2.4
-----------

Release 2.4 is release 2.3's routed layout with one change made in metal alone: STATUS gains bit
3, CLIPPED, and ID reads revision 1. Every cell, the outline, the pins, the abstract
(views/2.4/cobija_bf.lef equals views/1.1/cobija_bf.lef byte for byte), the clock tree and every
layer from V3 up are release 2.3's. Figures in this section come from run 30, the recorded
sign-off of the layout (runs/30_clipped_release_record.rst).

What software sees
~~~~~~~~~~~~~~~~~~

- ID reads 0xCB0F_0105: REVISION is 1 (interface note).
- STATUS bit 3, CLIPPED, is set when a packet whose pk_tdata[57] is 1 has left the block, and
  stays set until software writes 1 to bit 3 or a fabric reset clears it. Bits 2 and 3 clear on
  their own, and a set in the cycle of a clear wins. A driver that reloads the taps with less gain
  after a saturated calibration polls STATUS and writes 0x8 once it has acted.
- CLIPPED follows the packets as DETECTIONS does, within 6 hclk cycles, never after DETECTIONS
  counts the packet. At the end of a fabric reset its window of uncertainty is one hclk edge longer
  than DETECTIONS' (interface note, Resets).
- Nothing else changes: the other registers, the streams, the throughput (1,648 cycles a
  detection) and the port timing budgets.

Masks
~~~~~

The change is on M1, V1, M2, V2 and M3 only: those five masks are made again, and every other mask
of release 2.3 is reused. In all, 47 nets change, and every other net keeps its wiring byte for
byte (make metal_eco's wiring report). Shapes taken away and added, by layer:

=====  ========  =====
Layer  Removed   Added
=====  ========  =====
M1     46        108
V1     46        86
M2     86        593
V2     12        295
M3     18        449
=====  ========  =====

The timing views of both modes at SS and FF (views/2.4/) are rebuilt from the ECO's layout. Only
hrdata[3]'s arcs and the loads of the ports that the change taps move.

Spares used
~~~~~~~~~~~

The change takes 25 spares of five clusters, listed with ``2.4`` in the last column of
views/2.4/cobija_bf_spares.tsv: the toggle and its next value in spare_48 (beside
u_det_ctrl.detection_toggle), a BUFx4 in spare_29 on the crossing, the synchronizer in spare_12,
the edge, the decode, the sticky register and the AO22 that now drives hrdata[3]'s port buffer in
spare_04, and an AO22 in spare_03. runs/metal_eco_2_4.png draws them with the new wiring. 932 spare
gates and flops stay free for a later fix, and the spare report gives the reach of what is left.

Test
~~~~

- The used spares are logic now. ATPG must take them out of the tied class of release 2.3 and
  model them as gates; only the unused ``spare_*`` instances stay tied.
- The five spare flops used (spare_48_dffhqnx1_1 on clk; spare_12_hclk_dffhqnx1_1 and _2,
  spare_04_hclk_dffhqnx1_1 and _2 on hclk) are non-scan registers. In capture they are unknown
  sources for their cone, which reaches hrdata[3] when STATUS is decoded.
- The scan chains are release 2.3's, but the netlist differs, so the patterns are regenerated
  from the ECO's netlist.

Release 2.5
-----------

Release 2.5 is release 2.4's routed layout with one more change made in metal alone, which mends
two cases of the reset handshakes between the clock domains. Releases 2.3 and 2.4 have both:

- A compute reset that acts within a few clk cycles of a short fabric reset (hresetn low for one
  to three hclk cycles, then rst_n falling two to eight clk edges after hresetn fell) can leave
  DETECTIONS reading one packet more than was sent since the fabric reset, and PACKET_ERROR
  showing an error from before it.
- A second compute reset that ends within a few hclk cycles after the first one's round trip can
  let a later TAPS or GRID read end with OKAY and the previous read's data, while AHB traffic runs.

Every cell, the outline, the pins, the abstract (views/2.5/cobija_bf.lef equals
views/1.1/cobija_bf.lef byte for byte), the clock tree and every layer from V3 up are release
2.4's. Figures in this section come from run 35, the recorded sign-off of the layout
(runs/35_reset_handshakes_release_record.rst).

What the chip sees
~~~~~~~~~~~~~~~~~~

- ID reads 0xCB0F_0205: REVISION is 2 (interface note). Software that must know whether a part
  carries the mends reads REVISION 2 or more.
- The registers, the streams, the throughput (1,648 cycles a detection), the port timing budgets
  and STATUS.CLIPPED are release 2.4's. After a fabric reset and a compute reset in either order,
  or two compute resets close together, DETECTIONS, PACKET_ERROR and the memory accesses behave as
  the interface note states. Two fabric resets close together, or a compute reset in the hclk
  cycle after a fabric reset that met the previous compute reset's acknowledge, still break them
  (Release 2.6). A compute reset that comes before the fabric has seen the previous one end may
  show COMPUTE_RESET at 0 for a few cycles between the two.
- The timing views of both modes at SS and FF (views/2.5/) are rebuilt from the ECO's layout, one
  session a corner. Against release 2.4's, scan_out[0] moves by about 40 ps at SS, because its
  last flop (the second stage of u_reset_ack_sync) now also drives two of the new gates, inside
  the shift mode's budget. hrdata[8] and hrdata[9], whose read mux takes revision bits 0 and 1,
  move by up to 1.5 ps, and the other arcs by 0.6 ps or less.
- The scan chains are release 2.3's. The netlist differs, so the patterns are regenerated from the
  ECO's netlist. The spare flop that holds the pending reset (spare_12_dffhqnx1_1, on clk) is a
  non-scan register and an unknown source in capture for its cone, as the spare flops of release
  2.4 are.

Masks
~~~~~

The change is on M1, V1, M2, V2 and M3 only, as in release 2.4, so those five masks are made again
and the others of release 2.4 are reused. 26 nets change, and every other net keeps its wiring
byte for byte (make metal_eco's wiring report against release 2.4's layout):

=====  ========  =====
Layer  Removed   Added
=====  ========  =====
M1     28        61
V1     28        47
M2     50        366
V2     6         192
M3     9         290
=====  ========  =====

Spares used
~~~~~~~~~~~

The change takes nine spares, listed with ``2.5`` in the last column of
views/2.5/cobija_bf_spares.tsv beside the 25 of release 2.4: a NAND2x1, an OAI21x1 and a NOR2x1 of
spare_12 for the acknowledge, and a DFFHQNx1 on clk, an AOI22x1, two AO22x1 and a NOR2x1 of spare_12
with an OAI21x1 of spare_04 for the compute reset flag. runs/metal_eco_2_5.png draws them with the
new wiring. 923 spare gates and flops stay free. The used gates are modelled as logic in ATPG.

Release 2.6
-----------

Release 2.6 is release 2.5's routed layout with one more change made in metal alone, which mends
two more cases of the reset handshakes between the clock domains. Releases 2.3 to 2.5 have both:

- Two fabric resets close together (the second sampled low within about three hclk cycles after
  the first one's round trip ends) can leave DETECTIONS one or two packets above those sent since
  the second reset, and PACKET_ERROR showing an input error from before it.
- A compute reset that acts in the hclk cycle after a fabric reset that met the previous compute
  reset's acknowledge can go unseen by the fabric side, so that a TAPS or GRID access waiting
  across it ends with OKAY where the interface note gives ERROR.

Every cell, the outline, the pins, the abstract (views/2.6/cobija_bf.lef equals
views/1.1/cobija_bf.lef byte for byte), the clock tree and every layer from V3 up are release
2.5's. Figures in this section come from run 37, the release's sign-off from a clean checkout
(runs/37_release_2_6.rst).

What the chip sees
~~~~~~~~~~~~~~~~~~

- ID reads 0xCB0F_0305: REVISION is 3 (interface note). Software that must know whether a part
  carries this mend reads REVISION 3 or more.
- The registers, the streams, the throughput (1,648 cycles a detection), the port timing budgets
  and STATUS.CLIPPED are release 2.5's. After any mix of the two resets, DETECTIONS, PACKET_ERROR
  and the memory accesses behave as the interface note states. After a fabric reset the fabric side
  takes no acknowledge and answers no compute reset until hresetn has been sampled high at four
  hclk edges in a row. The first access after a fabric reset and COMPUTE_RESET's fall after a
  compute reset during one can come up to three hclk cycles later than in release 2.5.
- The timing views of both modes at SS and FF (views/2.6/) are rebuilt from the ECO's layout, one
  session a corner. Against release 2.5's, hresetn's setup and hold constraints move by up to 8 ps
  at SS and 4 ps at FF, since hresetn now also feeds the history, and hclk's minimum period at SS
  by 24 ps (704 ps against the 2 ns clock). hrdata[8] moves by up to 1.5 ps, and the other arcs by
  2 ps or less.
- The scan chains are release 2.3's. The netlist differs, so the patterns are regenerated from the
  ECO's netlist. The three history flops (spare_03_hclk_dffhqnx1_1, spare_03_hclk_dffhqnx1_2 and
  spare_11_hclk_dffhqnx1_1, on hclk) are non-scan registers and unknown sources in capture for
  their cone, as the spare flops of releases 2.4 and 2.5 are.

Masks
~~~~~

The change is on M1, V1, M2, V2 and M3 only, so those five masks are made again and the others of
release 2.5 are reused. 20 nets change, and every other net keeps its wiring byte for byte (make
metal_eco's wiring report against release 2.5's layout):

=====  ========  =====
Layer  Removed   Added
=====  ========  =====
M1     20        35
V1     20        33
M2     32        185
V2     3         87
M3     4         131
=====  ========  =====

Spares used
~~~~~~~~~~~

The change takes eleven spares, listed with ``2.6`` in the last column of
views/2.6/cobija_bf_spares.tsv beside the 25 of release 2.4 and the 9 of release 2.5: of spare_03
an XOR2x2, two DFFHQNx1 on hclk, two INVx2, a NAND2x1, a NOR2x1 and an AO22x1, of spare_11 a
DFFHQNx1 on hclk, of spare_12 an INVx2 and of spare_04 a NAND2x1 (doc/plan.rst, Two fabric resets
by metal). runs/metal_eco_2_6.png draws them with the new wiring. 912 spare gates and flops stay
free, among them five flops on hclk (two in spare_05, one in spare_11 and two in spare_13). The used gates
are modelled as logic in ATPG. The spares left are now up to 31.6 um from a register of the AHB
slave (an AO22x1 and the flops on hclk), against 26.8 um in release 2.5, so a later change there
has fewer spares within reach (the spare report of run 37).

Outline and keep-outs
---------------------

The die is an L with its origin at the south-west corner:

======================  =============================================
Item                    Coordinates (um)
======================  =============================================
Bounding box            (0, 0) to (179.496, 188.460), 33,828 um2
Notch (CFAR detector)   (125.658, 113.130) to (179.496, 188.460)
L corners               (0, 0), (179.496, 0), (179.496, 113.130),
                        (125.658, 113.130), (125.658, 188.460),
                        (0, 188.460)
Core                    the L shrunk by 2.16 um on every side
======================  =============================================

The block uses M1 to M7 over the whole L. The chip may route M8 and above across it, and keeps
its own cells, wires below M8 and supply straps out of the L. The notch is free on every layer.

Pins
~~~~

=======================  =====  ======  ===============================  ============
Edge                     Pins   Layer   Span (um)                        Pitch (um)
=======================  =====  ======  ===============================  ============
notch, south edge        137    M5      x = 126.828 to 178.284           0.384
(y = 113.130)                           (det_tdata, det_tuser[15:7])
notch, west edge         10     M4      y = 138.492 to 141.900           0.384
(x = 125.658)                           (det_tvalid, det_tready,
                                        det_tlast, det_tuser[6:0])
south (y = 0)            85     M5      x = 53.868 to 161.436            0.432
                                        (clk, rst_n, pk_*)
west (x = 0)             116    M4      y = 0.732 to 187.356             0.432
                                        (h*, scan_*)
=======================  =====  ======  ===============================  ============

Pins on the outer edges are 0.084 um deep and start at the die edge. The detection pins are
0.3 um long and end 0.1 um inside the notch's edges, where the router flagged pins that touch the
edge. The M4 and M5 pins sit on the block's tracks, which start 0.012 um from the origin at a
pitch of 0.048 um, so the chip's tracks over the block's pins must line up with that grid.

Supply
------

The supply pins are the block's M7 straps, vertical, 0.544 um wide, one VDD and one VSS in every
10.8 um. VSS straps lie at x = 4.160 + 10.8 k and VDD straps at x = 9.560 + 10.8 k, each running
the height of the core under it (16 VDD and 17 VSS straps). Below them are M6 straps at a
4.32 um pitch, M5 straps at 2.16 um, and the M1 and M2 rails. The memories' M4 supply bars are
joined by M5 straps of a 2.16 um pitch over each memory.

The chip feeds the block where its M8 straps cross the M7 straps of the same net. The drop figure
assumes M8 straps running east to west, 40 um apart for each net, VDD at y = 10 + 40 k and VSS
at y = 30 + 40 k. The block keeps the whole 3% of the specification from its M7 pins down to the
cells: 1.57% on the worst rail with that feed. The drop in the chip's M8 and M9 is the chip's own
and comes on top. A coarser feed does not hold the limit. With the M8 straps of each
net 80 um apart (VDD at y = 10 + 80 k, VSS at y = 50 + 80 k), sign-off's drop analysis of the
same layout gave 2.12% on VDD and 6.33% on VSS, whose last strap then lies 58 um below the north
edge. The chip must therefore feed each net at a pitch of 40 um or finer, or rerun the block's
drop analysis with its own points (scripts/feed_points.py --pitch and --offset write them).

Clocks
------

clk (943 ps, or 833 ps in release 2.0) and hclk (2 ns) are asynchronous. The port budgets count from the mean arrival of
each clock at the block's registers. The timing views carry the insertion delay as clock tree
arcs, so the chip's tree should reach the block's clock pins earlier than its own registers by
about the mean below. Figures are from the port check of run 09, from the clock pin with
sign-off's derate and the driving cell's slew.

=====  ======  =======================  ===============================
Clock  Corner  Registers from the pin   View's clock tree arcs
=====  ======  =======================  ===============================
clk    SS      161.4 to 220.2 ps,       161.7 to 228.0 ps
               mean 189.0 ps
hclk   SS      90.8 to 113.9 ps,        91.0 to 114.1 ps
               mean 99.3 ps
clk    FF      95.6 to 139.3 ps,        95.4 to 144.0 ps
               mean 114.3 ps
hclk   FF      54.3 to 65.5 ps,         54.4 to 65.6 ps
               mean 59.4 ps
=====  ======  =======================  ===============================

The latest clk arrival is at the clock pin of u_tapmem2, 7.8 ps (SS) after the latest register.

Timing views
~~~~~~~~~~~~

The views are written by the router, one corner a session, from the final database, the
functional SDC without its driving cells, and the hand-off parasitics. Those are extracted by
OpenROAD from the final DEF with the kit's rules, which gives the same parasitics as sign-off's
extraction. The router's own extraction read a median 17% more net capacitance, and moved port
figures by up to 10 ps. The router also times the inputs of a gate that share one signal as
switching together unless told otherwise (tools/), which moved AHB and pk_tready holds by up to
21 ps; the views are written with it off.

- Every signal port has its arcs, except hburst, hprot and htrans[0] (unread), the 19 reserved
  bits of pk_tdata (tied to zero) and scan_en (held at 0 in the functional mode). rst_n has a
  setup arc only. It is bounded at sign-off by a maximum delay of one compute period without a
  hold check, and the chip must keep that exception.
- clk and hclk are clock pins. No port has arcs to both clocks.
- The setup and hold arcs include the block's 5% derate. The clock-to-output and clock tree arcs
  do not, and no setting of the writer puts it there, so the chip must derate the block's
  instance by 1.05 late and 0.95 early, as it derates its own cells, and leave the block's setup
  and hold checks underated.
- cobija_bf_slow.lib and cobija_bf_fast.lib hold the functional mode. From release 2.1 the
  shift views hold the scan shift mode (Release 2.1, above). Each pair serves the chip's timing
  in that mode only.
- No port's timing cone holds a memory pin, so no setup, hold or clock-to-output arc rests on
  the typical-only memory views. They enter the views only through the load of the memories'
  clock pins on the clock tree.

``make liberty_check`` times the final database in sign-off's conditions (the functional SDC
with its driving cells, the hand-off parasitics, the same libraries, one corner a session) and
compares every arc of each view, with the chip's derate on the delay arcs, at the session's slews
and loads. It fails on a difference over 5 ps or a missing arc, pin, direction or clock flag. On
the layout of run 07 the session's figures were within 3.8 ps of the port paths that sign-off's
reports print (run 09 below). The largest difference over every arc of an interface, in run 09:

=========  ===============  ========  ========
Interface  Arcs             SS, ps    FF, ps
=========  ===============  ========  ========
det_*      setup, hold      0.3       0.5
det_*      clock-to-output  0.3       0.6
pk_*       setup, hold      0.3       0.2
pk_*       clock-to-output  2.8       1.7
h*         setup, hold      0.8       0.4
h*         clock-to-output  1.8       0.9
scan_*     setup, hold      0.2       0.3
scan_*     clock-to-output  2.7       1.7
=========  ===============  ========  ========

A few ports of each interface, in ps (view, then the block's own timing):

===============  ===================  =============  =============
Port             Arc                  SS             FF
===============  ===================  =============  =============
det_tdata[0]     setup, fall          27.6 / 27.8    -10.7 / -10.8
det_tvalid       setup, rise          293.1 / 293.4  149.8 / 149.6
det_tready       clock-to-output max  409.2 / 409.1  237.1 / 237.3
pk_tdata[0]      clock-to-output max  373.4 / 373.0  205.3 / 205.5
pk_tready        hold, rise           87.0 / 86.8    65.7 / 65.9
haddr[11]        setup, fall          422.1 / 421.4  230.3 / 229.9
hready           hold, fall           22.7 / 22.5    15.0 / 14.9
hrdata[0]        clock-to-output max  446.0 / 446.9  237.4 / 238.0
scan_in[7]       setup, rise          106.5 / 106.6  35.6 / 35.6
scan_out[0]      clock-to-output min  369.8 / 372.3  206.2 / 207.8
===============  ===================  =============  =============

The largest differences, up to 2.8 ps on clock-to-output, come from where the views and the
timer divide the delay between the clock port's driving cell and the first clock buffer.

Sign-off's own reports print the fifteen worst paths of each corner, and some start at ports.
Where such a path ends at the register that sets the view's arc, run 09 gives, in ps (sign-off's
figure, then the view's):

============  ========================  =============  =============
Port          Arc, endpoint             SS             FF
============  ========================  =============  =============
det_tvalid    setup, chbuf_wdata[32]    297.0 / 293.1
pk_tready     setup, beat[0][16]        106.2 / 102.4
pk_tready     setup, beats_left[1]                     48.9 / 45.3
haddr[11]     setup, phase_word[2]      422.1 / 422.1
haddr[12]     setup, phase_word[2]                     230.7 / 230.3
hwdata[0]     hold, ctrl_enable         56.8 / 58.0
hwdata[2]     hold, request_data[2]     56.0 / 56.9
hwdata[29]    hold, request_data[29]                   37.7 / 38.7
============  ========================  =============  =============

The views' setups at det_tvalid and pk_tready are up to 3.9 ps below sign-off's, for the same
reason as above. Sign-off prints no output path, so the clock-to-output arcs are compared with
the port check alone.

Port budgets
~~~~~~~~~~~~

============  ===========  ===========================================================
Interface     Budget       Note
============  ===========  ===========================================================
det_*         330 ps       in and out, against clk; the CFAR detector abuts the notch
pk_*          520 ps       in and out, against clk; pk outputs come from flops
h*            1.0 ns       in and out, against hclk
scan_*        3.0 ns       in and out, 30% of the 10 ns shift period
============  ===========  ===========================================================

The budgets assume a BUFx4 driver on every input and loads of 10 fF on every output and 20 fF
on the pk outputs. Minimum input and output delays are 0, so hold at the ports is met for any
chip path that does not arrive before the clock edge at the block's registers.

Resets
~~~~~~

- rst_n may be asserted and released at any time. The block samples it on clk in both
  directions, so it must stay low for at least three clk cycles.
- hresetn must be released synchronously to hclk, as an AHB fabric does. It is timed as an AHB
  input.
- Either reset may be applied alone. The interface note gives what the other side sees.

Scan
~~~~

The chains below are those of releases 1.0 and 1.1. Release 2.0's differ (Release 2.0, above).
Eight chains run from scan_in[i] to scan_out[i]: chains 0 to 6 on clk with 1,216 flops each and
chain 7 on hclk with 143. The scan flops have only an inverted output, so a chain inverts at
every hop. A bit shifted in leaves inverted once for every flop it passed: chains 0 to 6 return
it true and chain 7 inverted, as the scan shift check of the final netlist finds. In shift
mode scan_en is 1, both clocks run at 100 MHz and both resets are held high. scan_en must change
only while both clocks are stopped, because the flow times it as a static mode pin. The reset
synchronizer and the first stage of every synchronizer are off the chains.

Slice placement
---------------

The lanes' operand, product, accumulator and butterfly registers are placed by
flow/place_slices.tcl, which the chip team may rerun after a netlist change. It reads the
scan-swapped database (3_scan_swap.odb) and the slice settings in flow/settings.tcl, and writes
4_slices.odb and the list of sites, 4_slices.sites.

- Each register is found by its name (lane, field and bit) and placed as a FIXED cell in a column
  of the lane array between S0 and S1.
- Its row is the one at the height of the spectrum memories' data pin that carries its bit: the
  read pins (rd_out) for operands, products and accumulators, and the write pins (wd_in) for the
  butterfly results. The packed fields follow pin 32 p + k of lane p, and the 40-bit parts put
  bit j at the I or Q pin of bit j - 14.
- Columns of the four groups start at 10%, 45%, 75% and 45% of the array width, 1.62 um apart.
- The calibration-only lane 4 repeats the rows of lane 0 11.88 um lower, under the array.
- A register goes to the nearest free site of its row if a tap or another register holds the
  site.

After a netlist change, ``make slices`` reruns it from the scan swap, and the later stages follow.
``make slice_report`` reads the placed database, and the final report (slice_report_final, part
of ``make own_checks``) reads the routed one, against the 2 um target: in the release run every
one of the 1,904 registers stands 0.000 um from its site.

Power
-----

At the workload's activity (the bench's sustained run on the final netlist, with the clock at its
SDC period) the block draws 61.1 mW at the typical corner, which sign-off uses for power. 52.0 mW
of it is counted for the memories: the specification's 3 mW for each 256x64 SRAM and 5 mW for
each 256x128 SRAM (28 mW in all), added to what the memories' typical views give at that
activity. Standard cells take 9.1 mW, 1.2 mW of it leakage, and the clock tree 2.1 mW. Every
figure here is an estimate, because the memories have typical views only and their power is
assumed.
