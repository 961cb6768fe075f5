Cobija-BF plan
==============

Cobija-BF is the beamforming and angle-FFT block of the imaging radar processor. For every
detection the CFAR detector streams the 192-channel vector of one range and Doppler cell into
the block. The block corrects antenna coupling with a banded calibration matrix, maps the
calibrated channels of the 12 x 16 virtual array onto a 32 x 4 uniform grid, runs a zero-padded
64 x 16 azimuth-elevation FFT, and returns up to four angle peaks with fractional offsets in both
axes. It is one flat ASAP7 hard macro, `cobija_bf`, in two speed grades: 943 ps on the compute
clock (releases 1.0 and 1.1) and 833 ps (release 2.0, the 1.2 GHz grade).

This note is the specification. Port timing, registers and the outcome of every contention case
are in the interface note. Sizes and margins are derived at the end.

Function
--------

Number formats
~~~~~~~~~~~~~~

=================  =======================================================================
Quantity           Format
=================  =======================================================================
Sample             complex, I and Q each Q1.15; packed as {Q[15:0], I[15:0]}
Calibration tap    complex, Q2.14; packed as {Q[15:0], I[15:0]}
Twiddle            complex, Q2.14 (16384 is 1.0)
Accumulator        40 bits per part, two's complement
Spectrum point     complex, 16 bits per part, packed like a sample
Magnitude          16 bits, unsigned
Peak offset        Q1.7, 8 bits, two's complement
=================  =======================================================================

Rounding half-even of a value v by s bits, written rne(v, s), is floor(v / 2^s) plus one when
the discarded part is above one half, or exactly one half with an odd floor. Saturation,
sat16(v), clamps to -32768 .. 32767.

Calibration
~~~~~~~~~~~

For channel c in 0..191 and tap k in 0..7::

    acc[c] = sum over k of h[c][k] * x[c + k - 3]      (complex, exact, 40 bits)
    y[c]   = sat16(rne(acc[c], 14))                    (each part)

x outside 0..191 reads as zero. The complex product is (hr xr - hi xi) + j (hr xi + hi xr).
The sum of eight products stays below 2^34 in magnitude, so the 40-bit accumulator never wraps.

Interpolation
~~~~~~~~~~~~~

The grid has 32 azimuth columns (a) and 4 elevation rows (e). Grid entry n = 4 a + e is a
32-bit word:

=========  ===============================================================
Bits       Meaning
=========  ===============================================================
[7:0]      channel A
[15:8]     channel B
[17:16]    mode: 0 zero, 1 copy of A, 2 mean of A and B, 3 zero
[31:18]    ignored
=========  ===============================================================

A channel index of 192 or more reads as zero. The mean is rne(yA + yB, 1) for each part, which
cannot overflow.

FFT
~~~

The grid is zero-padded to 64 azimuth bins by 16 elevation bins: X[e][a] is the grid for e < 4
and a < 32, and zero elsewhere. Every row is transformed in azimuth (64 points), then every
column in elevation (16 points). Both transforms are radix-2 decimation in time, with the input
in bit-reversed order and the output in natural order. Stage s (span h = 2^s) forms each
butterfly from a = x[i] and b = x[i + h], with i mod 2h = k < h, and twiddle
W = W64[k * 32 / h]::

    P      = b * W                                  (complex, exact)
    x[i]   = sat16(rne(a * 2^14 + P, 15))           (each part)
    x[i+h] = sat16(rne(a * 2^14 - P, 15))

W64[j] = (rne16(16384 cos(2 pi j / 64)), rne16(-16384 sin(2 pi j / 64))) for j = 0..31, where
rne16 rounds the real value to the nearest integer, half to even. Each stage halves the data
with rounding, so the output is the transform scaled by 1/1024.

Peak search
~~~~~~~~~~~

The approximate magnitude of a spectrum point is::

    m = max(|I|, |Q|) + ((3 * min(|I|, |Q|)) >> 3)

with abs(-32768) = 32768, so m stays below 45,057. Scan order is elevation-major: point (e, a)
comes before (e, a + 1), and row e before row e + 1. Neighbours wrap in both axes (e mod 16,
a mod 64).

Point (e, a) is a peak when m(e, a) is above the threshold, strictly greater than its four
neighbours that come earlier in the cyclic scan order, (e-1, a-1), (e-1, a), (e-1, a+1) and
(e, a-1), and greater than or equal to the other four, (e, a+1), (e+1, a-1), (e+1, a) and
(e+1, a+1). Two equal neighbours therefore give one peak, at the earlier point. A plateau
bounded by lower points gives one peak, at its first point in scan order, and a map that is flat
along a whole axis gives none.

The four peaks of largest m are reported, best first. Equal magnitudes are ranked by scan
order, the earlier point first.

Refinement
~~~~~~~~~~

For a peak with magnitude m0 and axis neighbours m- (the earlier one) and m+ (the later one)::

    u = m0 - m-      (at least 1)
    v = m0 - m+      (at least 0)
    d = (m+ - m-) / (2 (2 m0 - m- - m+)) = (u - v) / (2 (u + v))

so -0.5 < d <= 0.5. The offset is d in Q1.7 truncated toward zero,
sign(u - v) * floor(64 abs(u - v) / (u + v)), in -63 .. 64. The azimuth offset uses
m(e, a-1) and m(e, a+1), the elevation offset m(e-1, a) and m(e+1, a).

The quotient comes from a radix-4 digit-recurrence divider with digits -2 .. 2, a carry-save
partial remainder and on-the-fly conversion of the quotient, as described in the divider design
study notes (sections 6 and 7: SRT division and on-the-fly conversion) and in the high-radix SRT
division paper (section 2, the logic-circuit realization of digit selection). The divisor is
normalized to [1/2, 1) before the recurrence, and the final remainder sign corrects the last
quotient digit, so the result equals the exact truncated quotient.

Because m only approximates the magnitude, the refined angle of a single target is within about
0.05 bins in azimuth (mean 0.02) but only about 0.4 bins in elevation (mean 0.13), where an offset
can also move the estimate away from the target (66 of 400 targets). The ratio of m to the true
magnitude varies by several percent with phase, while the response of the four elevation rows falls
only about 9% one bin from its peak. The figures are from 400 single tones of amplitude 20,000 at
random angles through the reference model (runs/refine_accuracy.txt).

Output
~~~~~~

Each detection gives exactly one packet on pk_*: one beat per peak, best first, or a single beat
flagged empty. Beat formats are in the interface note. TUSER of the packet is TUSER of the
detection's first input beat.

From release 1.1 every beat of the packet also carries CLIPPED, which is 1 when calibration of
the detection saturated: for at least one channel c in 0..191, rne(acc[c], 14) of either part
lies outside -32768 .. 32767. Saturation in interpolation or in the FFT does not count.

Data path and schedule
----------------------

A detection passes through the phases below. Loading of the next detection overlaps all of them,
because the channel buffer is a ping-pong pair. The four lanes are shared by calibration and
FFT.

=================  =======================  ===================  ============  =============
Phase              Units                    Reads                Writes        Cycles
=================  =======================  ===================  ============  =============
Load (overlapped)  det_in                   det_* stream         chbuf half    96
Calibrate          tap_seq, gather, lanes   chbuf half, tapmem   S1 0..47      384 + 12
Interpolate        interp                   S1, tapmem           S0 0..63      256 + 8
Azimuth FFT        fft_seq, lanes           S0 / S1              S1 / S0       3 x (64 + 12)
Elevation FFT      fft_seq, lanes           S1 / S0              S0 / S1       2 x (256 + 12)
Peak search        peak_search              S1                   peak table    288 + 16
Refine             peak_refine, srt_div     peak table           pk_out        at most 80
Control            det_ctrl                                                    about 30
=================  =======================  ===================  ============  =============

The total is about 1,860 cycles against the limit of 2,200.

Each memory's accesses in one detection of the workload follow from the schedule. Detection k
after a compute reset loads and reads channel-buffer half k mod 2, and the bench counts every
access at the memory models' ports and holds each detection to this table.

=====================  =====  ======  ==============================================================
Memory                 Reads  Writes  Phases
=====================  =====  ======  ==============================================================
Channel-buffer half       0      96   Load: 48 beats of 128 bits, two 64-bit words each. Each beat
being loaded                          of a short packet before it adds two writes to the same half.
Channel-buffer half     303       0   Calibrate: 39 groups of 8 taps give 312 steps, one word a step
being read                            with the newest sample x[5g + 1 + k]. The 9 steps whose newest
                                      sample lies past channel 191 read nothing.
The other half            0       0   Its writes belong to the next detection's load.
u_tapmem0, u_tapmem1    228       0   Calibrate 196: lanes 0 and 1 read 4 tap-pair words in each of
                                      39 groups, and lane 4 reads 4 words in 10 of groups 0 to 37
                                      (g mod 4). Interpolate 32: one grid-map word a column.
u_tapmem2, u_tapmem3    220       0   Calibrate 188: lanes 2 and 3 hold no channel in group 38, so
                                      38 groups of 4 words, and lane 4 reads in 9 groups.
                                      Interpolate 32.
u_spec0 (S0)            384     384   Writes: interpolate 64, azimuth pass 2 64, elevation pass 1
                                      256. Reads: azimuth passes 1 and 3 64 each, elevation pass 2
                                      256.
u_spec1 (S1)            548     432   Writes: calibrate 48, azimuth passes 1 and 3 64 each,
                                      elevation pass 2 256. Reads: azimuth pass 2 64, elevation
                                      pass 1 64 (one word a column), search 288 (rows 15, 0 to 15,
                                      0), interpolate 132 for the workload's grid map.
=====================  =====  ======  ==============================================================

Refinement and pk_out use no memory. The interpolation reads of S1 follow the grid map: one for
each entry of mode 1 and two for mode 2, less those whose channel is 192 or more. The workload
has 120 entries of mode 1 and 6 of mode 2. An AHB tap read costs one read of its memory, and a
write costs a read and a write. Neither happens while a detection runs.

Memories
~~~~~~~~

All eight memories are single-port ASAP7 fakeram macros behind the wrappers sram_256x64 and
sram_256x128, with read data one cycle after the address.

===========================  ===============  ===========================================
Instance                     Macro            Contents
===========================  ===============  ===========================================
u_chbuf0, u_chbuf1           fakeram_256x64   word w: channel 2w in [31:0], 2w+1 in [63:32]
u_tapmem0 .. u_tapmem3       fakeram_256x64   taps of lane p (words 0..191), grid map
u_spec0 (S0), u_spec1 (S1)   fakeram_256x128  four points a word, slot p in [32p+31:32p]
===========================  ===============  ===========================================

With four lanes, lane p calibrates channels c = 4 g + p (g = 0..47). Tap memory p holds tap k
of channel 4 g + p in word 4 g + k/2, in [31:0] for even k and [63:32] for odd k. Grid entry
n = 4 a + e sits in tap memory e, word 192 + a/2, in [31:0] for even a and [63:32] for odd a.
Words 208..255 are free with four lanes.

With five lanes, lane p calibrates c = 5 g + p (g = 0..38, lane 4 stops at g = 37). Lanes 0 to
3 keep their taps in words 4 g + k/2 of their own memory. The taps of lane 4 sit in words 208
and up, channel 5 g + 4 in memory g mod 4, words 208 + 4 (g / 4) + k/2. The grid map stays where
it is. Lanes 0 to 3 read a new tap word every other cycle, and lane 4 reads in the cycles
between.

Intermediate images
~~~~~~~~~~~~~~~~~~~

The reference model writes each memory image below, so every phase can be compared on its own.

=================  ======  ==================================================================
After              Memory  Word w, slot p
=================  ======  ==================================================================
Calibrate          S1      w = 0..47: y[4w + p]
Interpolate        S0      w = 0..63: X[p][bitrev6(w)], zero for odd w
Azimuth pass 1, 3  S1      w = 0..63: row p after stages 0-1 (pass 1) or 4-5 (pass 3), in
                           the in-place order of the transform
Azimuth pass 2     S0      w = 0..63: row p after stages 2-3
Elevation pass 1   S0      w = 16 q + g: column 4g + p at in-place position q after stages 0-1
Elevation pass 2   S1      w = 16 e + g: spectrum point (e, 4g + p), natural order
=================  ======  ==================================================================

In azimuth word w holds position w of the transform of row p, so after pass 3 word a holds
azimuth bin a. In the elevation transform row r of column a enters at position bitrev4(r).

Lane
~~~~

`lane` is one module, instantiated LANES times. LANES takes 4 or 5, and the design uses 5: at the
first synthesis the placed count was 41,432 cells at 4 lanes and 47,266 at 5, and 5 is nearer
the planned 50,000. The fifth lane calibrates only.
Its multiplier has two stages. The first stage Booth-encodes W (radix 4, eight digits) and
reduces the partial products of each part of B W, with the constant correction bits, to a
carry-save pair modulo 2^40, which is registered. The second stage adds the pair into the 40-bit
accumulator (calibration), or into A * 2^14 (butterfly), in one carry-propagate adder each. A
pair modulo 2^40 is exact for any product, so no sign extension of a partial sum is needed.

=====================  ==========  ===================================================
Register               Bits        Use
=====================  ==========  ===================================================
operand_a              32          butterfly input A
operand_b              32          sample, or butterfly input B
operand_w              32          tap or twiddle
product_sum_re,        4 x 40      carry-save pairs of the real and imaginary parts of
product_carry_re, ...                B W, modulo 2^40
accumulator_re, _im    2 x 40      calibration sum
butterfly_0, _1        2 x 32      the two rounded butterfly outputs
=====================  ==========  ===================================================

These registers are placed in bit-slice columns by flow/place_slices.tcl. Bit k of an I field
sits in the row of spectrum pin 32 p + k and bit k of a Q field in that of pin 32 p + 16 + k.
A 40-bit field places bit j in the row of bit j - 14 of the result, and bits beyond either end
in extra columns at the end rows. Operands and products sit in the read-pin band of S0 and S1,
butterfly registers in the write-pin band. The fifth lane's registers take columns of their own
in lane 0's rows, shifted below the lane array beside the gather window.

Calibration
~~~~~~~~~~~

tap_seq issues one channel-buffer word address and one tap address per lane every cycle, with
no lookahead. gather keeps the group's samples in a window register and steers x[c + k - 3] to
lane p. A sample reaches the lane's operand register at most 4 cycles after its word address is
registered (address, SRAM read, window, operand), and an assertion checks this. Tap data are
delayed to meet their samples. After the eighth tap each lane rounds and saturates its sum, and
the group's four results are written to S1 as one word.

FFT passes
~~~~~~~~~~

Each pass reads one 128-bit word a cycle from one spectrum memory, runs two radix-2 stages in
the four lanes, and writes one word a cycle to the other memory. A word holds four points, one
per lane. The lanes run in lock-step and share one twiddle, which comes from a 32-entry constant
table in fft_seq. Each lane keeps a group buffer of two groups of four points, so the second
stage of one group runs while the first stage of the next is loaded.

- Azimuth, passes 1 to 3 (stages 0-1, 2-3, 4-5): lane p takes row p. Rows 4 to 15 are zero and
  are not transformed.
- Elevation pass 1 (stages 0-1) reads one word per column and writes four. It is a 4 x 4
  transpose: the word of column 4 g + p holds all four rows of that column and goes whole to
  lane p, so each lane's group buffer can load all 128 bits of the read word.
- Elevation pass 2 (stages 2-3) leaves the spectrum in S1 in natural order.

Stages whose b input is always zero (azimuth stage 0 and elevation stages 0 and 1) are still
computed with their rounding.

Peak search and refinement
~~~~~~~~~~~~~~~~~~~~~~~~~~

peak_search reads S1 in the row order 15, 0, 1, ..., 15, 0 (288 words), keeps the magnitudes
of the two previous rows, and decides the points of row e while it reads row e + 1. It keeps the
four best peaks with their four axis neighbours. peak_refine runs srt_div twice per peak and
writes the results into pk_out. An assertion checks that each divisor is at least 2.

Control
~~~~~~~

det_ctrl starts a detection when a channel-buffer half holds a complete packet, the engine is
enabled and idle, and no AHB memory access is being served. It copies the threshold at the start,
runs the phases in order, frees the channel-buffer half when calibration ends, and starts refine
once pk_out has sent the previous packet. One cycle after refine ends, pk_load moves the results,
TUSER and CLIPPED into pk_out. The next peak search waits until the previous detection has
refined, so it starts at the earliest in the cycle of pk_load.

Clipped flag
~~~~~~~~~~~~

CLIPPED travels with the detection in the same three steps as its TUSER, so it stays with its
own detection when three detections are in flight.

=================  ===============  =======================================  ======================
Register           Unit             Set or loaded                            Cleared
=================  ===============  =======================================  ======================
clipped            gather           OR of the saturation flags of the        load of group 0 of a
                                    results written to S1                    detection, and rst
pk_load_clipped    det_ctrl         from gather's clipped at search start    loaded, no reset
packet_clipped     pk_out           from pk_load_clipped at pk_load          loaded, no reset
=================  ===============  =======================================  ======================

- Each lane flags its rounded calibration result when either part saturated. gather takes the
  flags of the lanes whose results it writes to S1 when the group's results are ready. In group
  38 only lanes 0 and 1 hold channels (190 and 191), so the results of lanes 2 to 4 there are
  neither written nor counted. Lane 4 counts in groups 0 to 37.
- gather's flag is final once calibration has written S1 word 47, which is before the core is
  done. The next start waits until the search has ended, so det_ctrl copies the flag at search
  start, beside the detection's TUSER, before group 0 of the next detection clears it.
- pk_out loads the copy with the packet at pk_load and drives it on bit 57 of every beat until
  the last beat is accepted. pk_load only comes when pk_out is empty. det_ctrl's copy is
  overwritten only at the next search start, which comes at the earliest at the edge of pk_load,
  where pk_out takes the old copy.

Take detection D0 clipped and D1 clean, with pk_tready low while D0's packet is held. D0's flag
is copied at its search start and loaded into pk_out with its packet. D1 starts after D0's search,
clears gather's flag at its group 0 and ends calibration with 0. Its search starts only after
D0's pk_load, so det_ctrl now holds 0 while pk_out still drives 1 for D0. D1 refines once D0's
packet has left and its own packet carries 0. A D2 calibrating meanwhile keeps its flag in gather
until D1's packet is loaded.

The three registers are clocked by clk without a clock gate, as pk_out's other registers are, so
each one loads in the cycle of its strobe. In release 1.1 pk_out's register drives the pin
through the port buffer that bit 57 had in release 1.0, so the port's path is a flop, an inverter
and that buffer. Release 2.0 synthesizes the flag with the rest, so the path is a flop and the
port buffer that the flow gives every output.

A compute reset clears gather's flag and returns det_ctrl and pk_out to idle, so the detections
in flight give no packet. The next detection clears the flag again at its group 0 and sets it
only from its own results. det_ctrl's and pk_out's copies are always loaded before they are used,
so they need no reset.

Clocks, resets and modes
------------------------

========  ======  ==========  ========  =======================
Clock     Port    func        shift     Uncertainty setup/hold
========  ======  ==========  ========  =======================
clk       clk     0.943 ns    10 ns     30 ps / 8 ps   (0.833 ns in the 1.2 GHz grade)
hclk      hclk    2.0 ns      10 ns     50 ps / 8 ps
========  ======  ==========  ========  =======================

The clocks are asynchronous. Registers have a synchronous reset or none, because ASAP7 scan flops
have no asynchronous reset.

- rst_n is sampled by two plain flops on clk (the reset synchronizer), in both directions. Its
  output is the synchronous reset of the clk domain and also gates det_tready and pk_tvalid, so
  no port accepts or offers a beat while the logic behind it is in reset. rst_n must stay low
  for at least three clk cycles.
- hresetn is released on hclk by the AHB fabric, so it is the synchronous reset of the hclk
  domain directly, and is timed as an AHB input.
- A compute reset alone empties the pipeline: both channel-buffer halves are marked empty, the
  engine and pk_out return to idle, and the configuration and memory contents are kept.
- A fabric reset alone returns the AHB registers to their defaults. ENABLE then reads 0, which
  stops the engine after its current detection.

Crossings
~~~~~~~~~

All crossings use sync_2ff. The request channel from hclk to clk is a four-phase handshake with
held fields (kind, address, write data), which are never reset. The clk side performs the request
once and returns the read data in a held register with the acknowledge. Requests are AHB reads
and writes of the tap memories, and a configuration push that carries ENABLE and THRESHOLD. The
hclk side pushes the configuration after every write of either register, after its own reset,
and after every compute reset.

A new request starts only when the hclk side sees both request and acknowledge low. A compute
reset raises a held flag on clk (compute_reset_seen), which stays high until the hclk side has
dropped its request and acknowledged the flag, so the fabric sees every compute reset however
short. Status (BUSY) crosses as a level, and finished detections and packet errors as toggles.

Clock gating
~~~~~~~~~~~~

Clock gates use clk_gate, an ICG wrapper whose test enable is scan_en. The lanes and the gather
window are gated off outside calibration and FFT, the peak search outside its phase, and the AHB
register file outside writes.

Modes
~~~~~

The modes are func and shift. In shift scan_en is 1, both clocks run at 100 MHz and the resets
are held inactive. The flow's SDC leaves scan_en free, so that the flow times and repairs the
shift paths of gated registers. The shift sign-off SDC leaves it free too, because OpenSTA passes
no clock edge through an ICG whose test enable is held at 1.

Eight scan chains are stitched by location after global placement, chains 0 to 6 on clk and
chain 7 on hclk. The reset synchronizer and the first stage of every synchronizer stay off the
chains. The three CLIPPED registers of release 1.1 are added by an ECO on the routed layout and
stay off the chains too, so their fan-in cones are not tested by scan. The chains, and the scan
test of every other register, are those of release 1.0. Release 2.0 is stitched afresh with the
three registers on the chains, so its chains differ from 1.1's (The 1.2 GHz grade, below).

Floorplan
---------

The die is an L whose bounding box is W by H, with H about 1.05 W. The north-east notch,
0.3 W by 0.4 H, is left to the CFAR detector.

::

  +------------------------------------------+ . . . . . . +
  | AHB | tapmem0 tapmem1 tapmem2 tapmem3     |   notch     |
  | CDC |   (pins facing their lanes)         |   CFAR      |
  | regs+-----------------------------------+ |  det pins   |
  |scan | spec0 |  lane array    | spec1 |  +-------------+
  |     | pins->|  bit slices    |<-pins | chbuf0, chbuf1  |
  |     |       |  gather, fft   |       | det_in          |
  |     +-------+----------------+-------+                 |
  | interp, peak search, divider, pk_out (pk pins south)   |
  +--------------------------------------------------------+

- S0, the lane array and S1 stand side by side at the same height, with their pins facing the
  lanes. Read data and butterfly write-back run along rows.
- The channel buffers sit under the inner corner of the notch, between the detection pins and
  the lanes.
- The tap memories line the north side above their lanes. AHB, its crossings and the scan ports
  are on the west edge. Peak search and the output stage run along the south edge.
- Detection pins are on the notch's two edges, peak pins on the south edge, AHB and scan pins on
  the west edge, and clk on the south edge left of centre.
- Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that
  are the block's supply pins. The chip's grid on M8 and M9 feeds those straps.

Sizes and margins
-----------------

Cycles
~~~~~~

The four-lane estimate in the schedule above is about 1,860 cycles. With five lanes calibration
takes 318 cycles instead of 390. Refine and the output of one detection run under the
calibration of the next, so the interval between packet starts is the core time plus the peak
search and a few control cycles.

===============================  =======  ============================
Part                             Cycles   Source
===============================  =======  ============================
Calibrate (5 lanes)              318      unit bench
Interpolate                      263      unit bench
Azimuth passes                   3 x 76   unit bench
Elevation passes                 2 x 268  unit bench
Peak search                      296      unit bench
Control                          4
Interval in the workload         1,648    bench run workload
===============================  =======  ============================

The limit is 2,200 cycles, so 25% is left. It bounds both the interval between packets and one
detection, from its last input beat to its packet's last beat with the engine idle and pk_tready
high.

Core and die
~~~~~~~~~~~~

The outline was sized at the RTL freeze so that cells, taps and macros fill 53% of the L core at
the start of placement, and is now fixed with chip integration. At LANES = 5 synthesis gave
50,145 cells and 14,019 um2 with the eight SRAMs (7,022 um2 of macro area counted from the LEF),
with scan flops counted at their own size. With the bounding box height H = 1.05 W and the notch
at 0.3 W by 0.4 H, the core area of the L inside a margin m is::

    A = (W - 2m)(1.05 W - 2m) - (0.3 W)(0.42 W)

Solving A = 14,173 um2 / 0.53 (macros, cells and an estimate of the taps) for W, with m = 2.16 um
(40 sites, 8 rows), and rounding to the site and row grid gives a die of 179.496 x 188.460 um
(3,324 sites by 698 rows) with a notch of 53.838 x 75.330 um (997 sites by 279 rows), and an L
core of 28,201 um2. The bounding box is 33,828 um2, which the limits hold as die_area_um2.

These four figures and the margin are settings of the floorplan stage. It no longer derives the
die from the netlist, and reports the starting utilization that the current netlist gives inside
the fixed outline instead (53.00% with the estimated taps, and 52.94% in the utilization report
after the taps are placed: 7,770 um2 of cells, 139 um2 of taps and 7,022 um2 of macros). The
floorplan check in CI fails when the outline differs from the settings or when the utilization
leaves 50% to 56%.

Cell count
~~~~~~~~~~

The requirements plan about 50,000 placed cells. At the first synthesis LANES = 5 gave 47,266
placed cells (LANES = 4 gave 41,432), so five lanes came nearest. The full-adder cell FAx1 was then barred
from synthesis, because six of them in a row cost about 490 ps on the multiplier path (run 03).
That added about 11% of cell area, and the routed layout holds 55,576 cells, 11% over the
planned figure. The design was neither padded nor
cut to meet the figure, so the planned size now reads about 55,600 cells.

Pins
~~~~

The notch's two edges hold the 147 detection pins (128 data, 16 TUSER and three control) at a
pitch of about 0.86 um over 129 um of edge. The south edge holds the 83 peak-output pins and
the clock and reset. The west edge holds the 99 AHB pins and 17 scan pins over 188 um.

Timing budgets
~~~~~~~~~~~~~~

========================  ======  ================================  ==============================
Path                      Budget  Left inside the block at 943 ps   At 833 ps (1.2 GHz grade)
========================  ======  ================================  ==============================
det_* in and out          330 ps  613 ps to the first flop, less    503 ps, less uncertainty and
                                  uncertainty and derate            derate
pk_* in and out           520 ps  423 ps, so every pk output        313 ps
                                  comes from a flop
h* in and out             1.0 ns  1.0 ns of the 2 ns hclk period    unchanged
scan_* in func            30%     660 ps on clk, 1.4 ns on hclk     583 ps on clk, 1.4 ns on hclk
Crossings and rst_n       943 ps  set_max_delay between the         833 ps, in func and, for the
                                  clocks, no hold check             crossings, in shift
========================  ======  ================================  ==============================

Verification
------------

The top-level testbench drives `cobija_bf` through its ports only and compares every packet with
the model's out.hex (tb/README.rst). Unit benches compare each phase with the model's memory
images. Sign-off runs the top-level bench on the RTL, on the synthesized and on the final
netlist, and draws its own mutants. The runs below were added for release 2.1 on release 2.0's
RTL and layout. No existing run or check was dropped or relaxed.

Resets in every phase
~~~~~~~~~~~~~~~~~~~~~

Run 9 (compute reset) gains one reset in each state of the table. Each is aimed by a cycle count
from a port event of the detection being reset, and a probe outside the committed bench confirms
the state that it hits (tb/README.rst gives the counts and the probe's findings). rst_n is sampled
by two flops, so beats taken at the first two edges that sample it low are still transfers.

==============================  ===========================================================
State at the reset              What the reset must undo
==============================  ===========================================================
Mid calibration                 half freed early, gather's window and flag, lanes' sums
Interpolation                   S0 half written, interp's address state
Azimuth and elevation FFT pass  lanes' group buffers, pass counter, S0/S1 ping-pong
Peak search                     the peak table half filled, the row buffers
Refinement by the divider       a division in its recurrence, results half written
Cycle of pk_load                results, TUSER and CLIPPED moving into pk_out in one cycle
pk_tready low with a beat held  a packet on the port, pk_tvalid high
==============================  ===========================================================

After each reset the bench checks:

- no partial packet. A packet whose first beat was offered before the reset may be cut, because
  the reset drops pk_tvalid, and no later beat of it may appear;
- every output at its reset value while rst_n is held (det_tready and pk_tvalid low) and an
  idle AHB slave;
- STATUS.COMPUTE_RESET seen and cleared, BUSY and PACKET_ERROR as expected, DETECTIONS
  unchanged, and the taps and grid map read back over AHB equal to what was loaded;
- the next detection bit-exact against out.hex, with its own CLIPPED. Case clipped is used so
  that a clipped detection is reset and a clean one follows, and the reverse.

Run 9 then places the reset at offsets -4 to 4 from the last beat of a packet and from the beat
that shows an input error, where DETECTIONS and PACKET_ERROR must count exactly the transfers
made before the reset acts.

Run 10 (fabric reset) gains a fabric reset during an AHB tap write and during a tap read in the
same phases. While a detection runs, memory accesses get ERROR and leave the memory unchanged, so
after the reset the bench checks the registers' reset values, the running detection's packet,
DETECTIONS and a read-back of the memory. A fabric reset held for 2,000 hclk cycles and short
ones swept over the clk cycles before a start then check that the engine ends its current
detection and starts no other until ENABLE is written again. The fabric resets that cut memory
writes write the complement, so a write that was done can be told from one that was not.

A random-reset run places compute resets at random times over 32 detections of mixed cases. It
prints its seed and, for every detection, the expectation (the packet of out.hex with its
CLIPPED, or dropped because it was in flight at a reset) beside what was seen.

Memory start and group 38
~~~~~~~~~~~~~~~~~~~~~~~~~

Group 38 calibrates channels 190 and 191 in lanes 0 and 1. Lanes 2 to 4 would calibrate
channels 192 to 194, which do not exist, and gather's mask keeps their results out of the output
and out of CLIPPED. These lanes read no tap word. Tap memories 2 and 3 stay disabled in group 38,
and the lanes take what the disabled memories return (lanes 2 and 4 from memory 2, lane 3 from
memory 3), with samples 189 to 191 and zeros beyond. The kit's memory model makes that data
unknown. Sign-off's build turns it into one random word per memory, which caught the mask
mutants by chance, and the bench's own Verilator build reads zero, which never saturates.

The memory models therefore take stated starts, as a powered-up SRAM has: all ones, or random
from a printed seed, for the array and for the disabled read data. A stated back door loads
listed words of named instances at time 0. Case hidden sets the disabled read data of tap
memories 2 and 3 to -32768, so lanes 2, 3 and 4 saturate in group 38 while every channel from 0
to 191 stays clean. In detections c000 to c002 one lane saturates each, in c003 and c005 all
three, and c004 also clips channel 188 for real and gives CLIPPED 1. Every other detection must
give CLIPPED 0. Run 4 streams the case, run 7 starts the memories at random (seed 21) and run 9
at all ones. The hand-made mutants that drop the mask or move it to another write word are
sign-off faults, which run 4 must catch.

From release 2.2 on, a disabled memory gets no clock edge (Power, below) and its read data holds
the last word it read, so the idle word no longer reaches lanes 2 to 4. Case hidden then saturates
them through tap memories 2 and 3's word 151, the last that group 37 reads
(tests/cases/README.rst gives its taps and samples). preload.txt stays in run 4 and would still
saturate the lanes if a memory were clocked in group 38.

Hand-made mutants
~~~~~~~~~~~~~~~~~

Two hand-made mutants were argued equivalent to the design in release 1.1: half-up rounding in
the lane's clamp test, and no reset on gather's flag. Each is closed by an equivalence proof of
the mutant against the RTL, or by a test that kills it. The first is combinational and is proved
at the lane. The second is sequential, since gather's flag output differs after the reset, so
its proof has to hold the unit that copies the flag (det_ctrl) and compare both designs after
the reset with the mutant's flag starting at any value. The proof script also runs
non-equivalent controls and fails unless the checker refutes each of them.

The first is proved equal at the lane, and every control is refuted. The proof of the second is
undecided at the top within 600 s, and at a level with bf_core and det_ctrl alone within 1,141 s.
It stays listed in tb/pending, and `make mutant_proofs` fails on it.

Unit bench of the peak units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tb/unit/run_b.sh checks peak_search, peak_refine, srt_div and pk_out against out.hex. CLIPPED on
bit 57 is set outside these units, so the bench drives pk_out's CLIPPED input from each
detection's flag in the case, and expects it on every beat. Some detections drive the opposite
flag, so a pk_out that ignores or holds the input fails.

Test-mode timing views
~~~~~~~~~~~~~~~~~~~~~~

The hand-off gains the shift mode's timing views at SS and FF, written from the shift SDC on the
same parasitics as the functional views, one corner per session. The Liberty check compares them
with sign-off's shift-mode port timing, and bad copies must fail.

Fabric reset fix, release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new runs found two misses in release 2.0's RTL, both in how the two clock domains see each
other's reset.

- Run 9 lost from DETECTIONS a packet whose last beat was taken from two edges before to one
  edge after the first edge that samples rst_n low, and lost from PACKET_ERROR an input error
  shown from three edges before to that edge (19 failures on release 2.0's RTL). The compute
  reset cleared the clk side's detection and error toggles, and the hclk side masked every
  toggle edge while it saw the reset, so the edge of that packet or error was lost with the
  clear.
- Run 10's held fabric reset let the engine start a buffered detection with the old THRESHOLD.
  The compute side kept ENABLE until the fabric's next push, which cannot launch while hresetn is
  low.

The fix (eco/fabric_reset.patch) clears the toggles with the synchronized fabric reset only, so
the compute reset leaves them alone, and the hclk side masks their edges only while the fabric
reset makes its round trip. The compute side clears ENABLE while it sees the fabric reset. The
interface states the window in which a start still counts as the current detection and the one
in which a packet's count is free. The reference model has no registers, so it is unchanged.
rtl/ is release 2.0's frozen RTL, so that make rebuilds 2.0's database. The fix is applied to a
copy and placed by a functional ECO on 2.0's routed layout (eco/), with its own sign-off
configuration, [frozen] table and goals (signoff/cobija_bf_2_1.toml). The ECO changes 23
registers' next-state logic (the 16 bits of DETECTIONS, PACKET_ERROR and the clk side's toggle and
error flags), adds 105 cells of their cones and 3 repair buffers, and moves no start cell.

Outcome of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Run 20 signed off the ECO at 833 ps with +30.5 ps of setup at SS and +10.5 ps of hold at FF. No
start cell moved, 108 cells were added and 279 nets rerouted, within the goals. Every bench run
passes on the fixed copy, at RTL and on both netlists, and the two faults that take parts of the
fix back fail runs 9 and 10. Lines and branches are fully covered. Sign-off caught 29 of 30 drawn
mutants and 18 of 20 in control logic, and run 20's record traces the three survivors. The shift
views are within 1.07 ps (SS) and 0.66 ps (FF) of the block's own timing. Power (68.8 mW) and drop
(1.76%) are 2.0's.

The 1.2 GHz grade
-----------------

Release 2.0 is the block's faster speed grade. The compute clock runs at 833 ps (1.2 GHz) in
functional mode, and everything else is as in the 1.06 GHz grade. The function is release 1.1's
bit for bit, and chip integration takes the block as a drop-in for 1.1: same outline, pins,
obstructions and supply straps.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ==================================================================
Item                         In the 1.2 GHz grade
===========================  ==================================================================
clk in func                  833 ps, uncertainty 30 ps setup and 8 ps hold as before
hclk, shift clocks           unchanged (2.0 ns, and 10 ns for both in shift)
Crossings                    set_max_delay of one compute period, 833 ps, in func and in shift
rst_n                        set_max_delay of 833 ps in func; held inactive in shift
det_*, pk_*, h* budgets      unchanged in ps (330, 520 and 1,000 ps)
scan_* budgets in func       30% of the clock's period: 250 ps on clk, 600 ps on hclk
scan_en in the flow          bounded at two compute periods from the port (see below)
RTL                          release 1.1's, with the same two fixed latencies and schedule
Outline, notch, macros       unchanged, as are the slice columns and the utilization target
Pins                         release 1.1's, placed from its abstract (views/1.1/cobija_bf.lef)
Supply grid and straps       unchanged; the chip's M8 feed stays at 40 um for each net
Abstract                     equal to release 1.1's, byte for byte
Timing views                 new, in views/2.0/
Scan chains                  stitched afresh: the CLIPPED registers join chains 0, 2 and 4
SRAM power                   the specification's, scaled to 1.2 GHz: 3.4 and 5.7 mW
===========================  ==================================================================

The SDCs derive every share of a period from the period, so only clk_period in the functional
SDC and compute_period in the shift SDC name the grade. The flow's SDC leaves scan_en free as
before, so that the flow repairs the shift paths of gated registers, but bounds it at 1,666 ps
from the port. scan_en is held at 0 in functional mode, where sign-off sets it by case analysis,
and in shift it has 70% of 10 ns, so the bound is a design margin and no mode's requirement. It is
tighter than the fabric clock's own 1,350 ps only where scan_en meets fabric registers, which
are few and near the west edge.

The scan chains are built by location from the new placement. The three CLIPPED registers of
release 1.1, which its ECO kept off the chains, are scan flops now, so chains 0, 2 and 4 hold
1,217 flops and the others 1,216 as before. The chip must take the new chain lengths and
polarity from the integration notes, and regenerate its patterns for the new netlist as it would
for any new implementation.

Budget by path class
~~~~~~~~~~~~~~~~~~~~

The budget starts from release 1.1's sign-off at SS in func (run 11). scripts/path_classes.py
puts every setup endpoint of sign-off's timing table in one class and moves each compute-clock
path to 833 ps by the 110 ps that the period loses. Ports with budgets in ps lose the full 110 ps,
and the scan ports, whose budget is 30% of the period, lose 77 ps. The estimate keeps every delay
of the 1.1 layout, so it shows which classes the repair must reach, and how far. Slacks are in
ps, worst first.

=================================================  =========  =========  =========  =======
Class                                              Endpoints  1.1 slack  At 833 ps  Below 0
=================================================  =========  =========  =========  =======
det_t* inputs                                      181        +80.6      -29.4      36
pk_tready input                                    136        +81.5      -28.5      115
lane multiplier (operands to products)             1,450      +90.3      -19.7      10
lane accumulator (products to 40-bit sum)          800        +93.9      -16.1      6
lane butterfly registers                           531        +95.2      -14.8      16
u_peak_refine                                      502        +98.1      -11.9      2
u_bf_core.u_gather                                 1,912      +107.3     -2.7       2
pk_tdata/pk_tvalid/pk_tlast outputs                64         +113.5     +3.5       0
u_peak_search                                      6,030      +126.1     +16.1      0
u_bf_core.u_fft_seq                                2,714      +131.4     +21.4      0
other lane registers                               913        +172.5     +62.5      0
memory outputs to registers                        192        +190.5     +80.5      0
spectrum memory write data (butterfly write-back)  256        +198.0     +88.0      0
u_tap_access                                       238        +206.4     +96.4      0
u_bf_core.u_tap_seq                                60         +206.4     +96.4      0
u_bf_core.u_interp                                 627        +206.9     +96.9      0
memory inputs (address, data, enables)             464        +222.4     +112.4     0
crossing (max delay, one compute period)           211        +229.4     +119.4     0
u_det_ctrl                                         132        +296.0     +186.0     0
u_bf_core.lanes[4]                                 1          +320.7     +210.7     0
det_tready output                                  1          +352.9     +242.9     0
u_bf_core.u_lane_gate                              1          +357.3     +247.3     0
scan_in* inputs                                    8          +355.0     +278.0     0
scan_out* outputs                                  8          +388.5     +311.5     0
u_pk_out                                           254        +467.6     +357.6     0
u_det_in                                           193        +513.7     +403.7     0
AHB inputs                                         89         +419.4     +419.4     0
u_bf_core                                          4          +539.8     +429.8     0
AHB outputs                                        34         +537.4     +537.4     0
u_reset_sync                                       1          +663.8     +553.8     0
rst_n (max delay)                                  1          +693.5     +583.5     0
fabric clock, inside                               197        +1394.7    +1394.7    0
=================================================  =========  =========  =========  =======

Hold does not move with the period. At FF release 1.1 had +7.9 ps on scan hops in peak_search.
The thinnest class that rests on an estimate is hold into the memories' inputs, +14.4 ps at
chbuf0's wd_in[5] in release 1.0, since the SRAMs have a typical view alone. The flow keeps its
8 ps hold margin at both corners.

Planned fixes
~~~~~~~~~~~~~

Every class is fixed where it is lost, by the flow's repair at the new period, with the RTL and
its latencies unchanged. No exception is added.

- det_t* inputs (-29 ps). det_tvalid's enable decode fans out to the 128 write-data registers of
  the channel buffer, behind the port buffer, and the capture registers are clocked about 37 ps
  before the budget's reference register. Hold repair puts its buffers on the D net after the
  write mux, so they sit on both branches, and the router does not move them to the short
  branch. The fix is therefore sizing and SLVT on the enable decode and the port buffer.
- pk_tready input (-28 ps). pk_tready reaches pk_out's beat, rank and count registers and
  det_ctrl's detection_toggle through a 46-load enable net and the port's hold buffer. The fix is
  the same: the repair splits the enable and sizes it, with SLVT cells in pk_out.
- Lane multiplier, accumulator and butterflies (-20 to -15 ps, 32 endpoints below 0). The
  reduction trees and the 40-bit carry chain are already XOR and majority gates after FAx1 was
  barred. The repair sizes them and swaps them to SLVT.
- peak_refine and gather (-12 and -3 ps). Sizing and SLVT on the divider's quotient selection and
  gather's shift.
- pk_* outputs (+3.5 ps). pk_tvalid is the reset gate's AND into the port buffer, and every pk
  data output is a flop and the port buffer. They close as they stand.
- scan_out (+311 ps in func) is a chain's last flop, the wire to the west edge and a port buffer.
  In the flow's view at 943 ps it had only +21 to +29 ps in run 03, from a 44 um wire that port
  buffers then cured, and it is far inside the budget at sign-off.
- Memory paths (+80 and +112 ps) and the butterfly write-back across both spectrum SRAMs
  (+88 ps) stay positive with the 10% SRAM derate. Nothing is planned.
- Crossings keep +119 ps against 833 ps in both modes.
- Hold at FF is repaired at both corners after the tree and on global routes, with the memory
  inputs read as the thinnest class.

SLVT, area and power
~~~~~~~~~~~~~~~~~~~~

The SLVT cap binds after repair, not at placement. Release 1.0 read 4.8% after scan stitching and
21.7% after routing, and the cap of 32% of about 56,000 cells leaves a headroom of about 5,750
SLVT cells over release 1.0. The router's repair resizes the whole design and not only the
failing paths: release 1.0's repair on global routes swapped about 9,600 cells to another
threshold flavour while the worst slack was positive. The share therefore cannot be planned per
class, so each repair stage of the flow reads it and stops the run above 32%, and
``make slvt_report`` gives the share by unit and the slack through every SLVT cell.

Power at the workload rises with the clock, and the SRAM powers of the grade add 3.8 mW. With
release 1.1's 61.1 mW that gives about 69 mW at 833 ps. The static drop scales about as the power
does, from 1.57% to about 1.8%, inside the 3% limit with the same 40 um feed. Both figures are
estimates, since the SRAMs have typical views only and their power is assumed.

Detections take the same 1,648 cycles, which is 1,373 ns at 833 ps against 1,554 ns at 943 ps.

Outcome
~~~~~~~

The grade closed without an RTL change and without an exception. Run 17 signed off the layout of
release 2.0 with +31.0 ps of setup at SS and +10.5 ps of hold at FF, and every class of the budget
above is positive (runs/17_grade_eco.rst gives the table). The port classes and the lanes are
still the worst, at +31.0 to +36.7 ps. Three changes of the flow came out of the runs:

- The pins are placed from release 1.1's abstract, since the router's pin placer orders them by
  the netlist (run 12).
- Output buffers more than 5 um from their pins are moved next to them, since the timing views
  lost the wire's delay after such a buffer (runs 14 to 16).
- The ECO stage repairs hold on parasitics that OpenROAD extracts as sign-off does, since the
  memory inputs' hold was read about 3 ps better by the router's extraction (runs 16 and 17).

The cost, against release 1.1: 2,058 more cells (57,934, +3.7%), 226 um2 more cell area (8,543
um2), 7.7 mW more at the workload (68.8 mW, of which 6.8 mW in the memories, whose power is assumed), and
SLVT at 12.1% of the cells against 21.7%, because the scan_en bound spares the repairs about
4,000 SLVT cells (run 13). The static drop is 1.76%.

Power
-----

Release 2.1 draws 68.8 mW at the workload (run 21). The memories take 58.8 mW of it. Of that,
31.8 mW is the specification's assumed power and 25.8 mW is the memories' clock pins, because
the kit's views charge 1.345 pJ on each edge of a memory's clk whether ce_in is high or not. Every
memory is clocked in every cycle, so each one costs about 3.2 mW at 833 ps while it mostly sits
idle. Release 2.2 stops each memory's clock in the cycles when it is not accessed, and swaps SLVT
cells back to LVT where the slack allows. The function, the 1,648-cycle schedule, the outline,
the pins and the abstract stay those of release 2.1.

Memory clock gates
~~~~~~~~~~~~~~~~~~

cobija_bf puts a clk_gate in front of each SRAM wrapper's clk. The enable is the memory's own
ce, so a memory gets an edge exactly in the cycles in which it is read or written, and in no
other. The enable already carries every requester, because the muxes in cobija_bf pick ce before
the wrapper. The wrappers stay as they were, so the unit benches that use them need no gate.

=====================  ==========================  ============================================
Memory                 Gate                        Enabled by (ce at the wrapper)
=====================  ==========================  ============================================
u_chbuf0, u_chbuf1     u_chbufN_gate               det_in's writes to its half, tap_seq's reads
                                                   in calibration
u_tapmem0..3           u_tapmemN_gate              tap_seq in calibration, interp's grid map
                                                   reads, tap_access (AHB reads and writes)
u_spec0                u_spec0_gate                interp's writes, fft_seq's reads and writes
u_spec1                u_spec1_gate                gather's writes, interp's reads, fft_seq,
                                                   peak_search
=====================  ==========================  ============================================

The enable is ``ce && !scan_en`` and the gate's test enable is tied low, so scan shift stops every
memory clock. The shifted state then cannot write the arrays or clock them, the memories keep
their contents and read data through shift. The shift SDC leaves scan_en free, so the shift mode
still times the memory paths, at the 10 ns shift clock. In capture the memories are clocked where
the captured state accesses them, as in any functional cycle, so a scan test can write the arrays
and the chip must load the taps and the grid map again after it.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

- Every ce is a register, or a selection among registers by registered owners (tap_seq's
  enable, interp's map_ce, fft_seq's s0_ce and s1_ce, gather's s1_ce, peak_search's s1_ce,
  det_in's chbuf_ce and tap_access's tap_ce, up to four ways for S1 and the tap memories). The ICG latches it while clk is low, so it must settle
  before the gate's clock edge. The gate stands where release 2.1 had the memory's clock buffer,
  one level above the leaves, so its clock arrives one leaf buffer (about 25 ps at SS) ahead of
  the registers that launch ce. The path keeps most of the period: the class of memory inputs,
  which holds the same ce, had +112 ps in the 1.2 GHz budget. Budget for the class of the gates'
  enables: at least +50 ps at SS.
- A memory's clock pin is 25 fF, and the macro view's clock tables end at a slew of 227 ps. An
  ICGx1 alone would drive it past that, and the tree builder does not buffer a net with one sink.
  The flow therefore disconnects each gate's clock pin before the tree is built, feeds the gate
  after the tree from the nearest net one level above the leaves, as release 2.1 fed the
  memory's BUFx12f, sizes it to ICGx8DC and places it beside the macro's clk pin. The slew at each
  macro pin is reported at SS (the final clock report) and must stay inside the table.
- The gate takes the place of release 2.1's buffer. An ICGx4 would be about 24 ps slower at SS
  and 11 ps at FF than the BUFx12f, which would take hold into the memories' inputs at FF under
  the flow's 8 ps margin. ICGx8DC matches the buffer's delay (about 38 ps at SS and 20 ps at FF)
  for 0.4 um2 more a gate, so a memory's clock arrival stays near 2.1's and hold into the
  memories' inputs, the thinnest class, does not move. The final clock report gives each memory's
  insertion delay, and the run record compares it with 2.1's.
- Hold at a gate's enable is easy, because the gate is clocked before the registers that launch
  it.

The table of path classes gains three classes: the gates' enables (budget +50 ps), the memories'
read-out (memory clock to registers, +80 ps in the 1.2 GHz budget), and the memories' input hold
(at least the flow's 8 ps margin at FF).

Read data of a stopped memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's model gives unknown or idle read data after an edge with ce low. With the clock stopped
there is no such edge, and rd_out holds what the last access gave until the next one: the word
read, or after a write the old contents of the written word. No consumer takes rd_out after a
write. Every consumer takes rd_out in the cycle after an access of that
memory, with one planned exception:

===============  ===========================================  =====================================
Consumer         Takes rd_out                                 When the memory was not accessed
===============  ===========================================  =====================================
gather           tap words one cycle after an even-tap        group 38: memories 2 and 3 are not
                 issue, lane 4's bank word one cycle after    read, and lanes 2 to 4 take their
                 an odd-tap issue, chbuf only when load_read  last words, masked by written_lanes
interp           grid map at map_ready, S1 at data_keep       zero is taken instead
fft_seq          S0 or S1 into the lanes at a_from_read and   after a pass's last group the lanes
                 b_from_read, S1 into the column buffer       take stale words, and those
                                                              butterflies are never written
peak_search      S1 into the magnitude stage on every         in the first cycle and from position
                 search clock                                 268 on, and those words reach no
                                                              decision
tap_access       the addressed memory's word at step 2        never
===============  ===========================================  =====================================

The bench runs on release 2.1's RTL in the four-state simulator with the kit's unknown read data
after every disabled edge, and no unknown reached a packet, so none of these stale words reaches
an output. Assertions in the RTL check both sides. cobija_bf checks that an access never meets a stopped
clock and that no edge comes without an access, and each consumer checks that it takes rd_out only
in the cycle after its memory's access, apart from the rows above (gather's takes are checked in
bf_core, where the tap memories' enables are seen, and the channel buffer's in cobija_bf). Until now the kit's unknown
data on a disabled edge was what showed such a fault to the bench.

In group 38 lanes 2 and 3 take tap memories 2 and 3's last words, which are those of group 37's
last even tap, and lane 4 takes memory 2's. Case hidden is changed so that these words saturate
lanes 2 to 4 without the mask, so that run 4 still catches both mask faults
(tests/cases/README.rst gives the words).

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

The registers (4.9 mW) and the clock tree (2.4 mW) take 7.3 mW of 2.1's 68.8 mW, and the lanes,
the gather window, the peak search and the AHB register file are already gated. The memory gates
alone are predicted to bring the block under the 54 mW target (below), so no other register gets
a new gate in this release.

Saving by memory
~~~~~~~~~~~~~~~~

scripts/power_report.py tables release 2.1's power by class from its sign-off, and counts each
memory's accesses in the workload's simulation (runs/power_2_1.txt). A memory's clock pin then
costs 1.345 pJ on each edge of its accessed cycles only.

=========  ===================  ========  =====  ========  =========
Memory     Enabled cycles a     Workload  Now    Gated     Saving
           detection            duty      mW     mW        mW
=========  ===================  ========  =====  ========  =========
u_chbuf0   0 or 399 (its half)  3.4%      3.23   0.11      3.12
u_chbuf1   0 or 399 (its half)  3.4%      3.23   0.11      3.12
u_tapmem0  228                  5.7%      3.23   0.18      3.05
u_tapmem1  228                  5.7%      3.23   0.18      3.05
u_tapmem2  220                  5.5%      3.23   0.18      3.05
u_tapmem3  220                  5.5%      3.23   0.18      3.05
u_spec0    768                  13.1%     3.23   0.42      2.81
u_spec1    980                  16.7%     3.23   0.54      2.69
Total                                     25.83  1.90      23.94
=========  ===================  ========  =====  ========  =========

The workload loads the taps over AHB for its first 33,616 cycles, 71% of its 47,081, and the tap
memories take 816 to 848 accesses there. The memories' clock pins should therefore fall from 25.8
to 1.9 mW, and the block from 68.8 to about 45 mW plus the eight gates' own power, against the
54 mW target. Over detections alone, without the load, the pins would still fall to 6.0 mW.

Leakage and area recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

Standard cells leak 0.114 mW at TT in release 2.1, 0.090 mW of it in SLVT cells, and most SLVT
cells sit on paths with 50 ps or more of slack (review row 35). A flow stage after the ECO stage
(flow/recover.tcl) swaps SLVT cells back to LVT, where the path keeps a guard band of 25 ps of
setup slack at SS in both modes and hold at FF keeps the flow's 8 ps margin, timed on parasitics
extracted as sign-off extracts them. Sign-off must read +15 ps, and on release 2.0 the flow's
timing was within 0.1 ps of sign-off's, so 10 ps are left for a new layout. It logs the SLVT share, the leakage and the cell area before and after,
and a report lists every SLVT cell left on a path with 100 ps or more of setup slack at SS with its
reason. Targets: leakage of the standard cells at most 0.090 mW, SLVT at most 7% of the cells,
cell area at most 2.1's 8,546 um2, setup at least +15 ps at SS and hold at least +8 ps at FF at
sign-off.

Outcome of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

The gates brought the memories' clock pins from 25.8 to 1.9 mW, the saving that the power report
predicted, and the block from 68.8 to 44.5 mW at the workload (runs 22 and 23). The recovery stage
swapped 7,627 cells back to LVT in three passes and left 627 SLVT cells (1.1%), none on a path with
100 ps or more of setup slack, and the standard cells' leakage fell from 0.114 to 0.043 mW. It
spends slack down to its guard band, so the worst setup at SS is +22.0 ps (pk_tready input),
against +30.5 ps in release 2.1, and most compute classes sit at +22 to +27 ps. Hold at FF is
+11.0 ps, and hold into the memories' inputs stays at +17.2 ps, with the gates' clock arrival
within 25 ps of 2.1's buffers. The static drop fell from 1.76% to 0.90%. The gates' enables have
+200 ps or more at SS, so the early clock at the gate costs nothing that matters.

The memories' stale words are no longer the kit's random data, so the FFT butterfly's saturation
branch (lane.v:197), which release 2.1 reached only through that data, is not reached: no legal
input makes a butterfly overflow (tests/cases/README.rst gives the bound).

Spare cells and metal ECOs
--------------------------

Release 2.3 is the layout that the base layers would be made from. It keeps release 2.2's
function, grade, outline, pins and abstract, and adds two things that a later fix needs when only
metal and vias may change: clusters of spare cells spread over the standard-cell area, and a
revision field in ID driven by tie cells that a metal change can swap. The release carries no fix.

Spare mix
~~~~~~~~~

Every cluster holds the same mix. The gates are the small sizes that the surrounding logic uses,
since a fix usually joins nets of fanout one to three. One BUFx4 drives an ECO net that runs to
the edge of a cluster's reach.

=====================  =====  ===========  ======================================================
Cell                   Count  Area (um2)   Serves
=====================  =====  ===========  ======================================================
INVx2                  2      0.117        an inverted enable or select, the polarity after QN
NAND2x1, NOR2x1        2 + 2  0.350        a gated enable, an added AND or OR term
AOI21x1, OAI21x1       1 + 1  0.233        a missed term in a state machine's next state
AO22x1, AOI22x1        2 + 1  0.408        a changed mux select (with an INVx2 for the other arm),
                                           the hold mux of a register loaded on an enable
XOR2x2                 1      0.160        a bit of a counter (with a NAND2) or of a comparator
BUFx4                  1      0.102        a long ECO net, a split load
DFFHQNx1               2      0.583        a register added to a control path
TIELOx1                2      0.087        ties of the cluster's inputs
Cluster                17     2.041        7.56 um of row
=====================  =====  ===========  ======================================================

All spares are LVT. After recovery the logic is 64.5% RVT, 34.4% LVT and 1.1% SLVT (run 27), so
a fix built from LVT spares is at least as fast as the logic it joins, which matters because a
metal fix cannot resize. RVT spares would be about 20% slower, and SLVT spares would add leakage
for no gain on paths that a fix rarely makes critical. The flops are plain
DFFHQNx1. A register that needs a reset takes it through a NAND2 or NOR2 in front of D, as the
block's own synchronous resets do.

Count, area and power
~~~~~~~~~~~~~~~~~~~~~

About 60 clusters cover the block (the placement below gives the exact count), which is about
127 um2 or 1.5% of 2.2's standard-cell area of 8,409 um2, inside the range of 84 to 210 um2.
Clusters within reach of a fabric-clock register carry two more flops (0.58 um2). The
netlist's own cells may grow by 1% at most, so the cell area less the spares stays under
8,494 um2 and the whole under 8,704 um2.

Every spare input is tied, so the gates never switch and add only leakage, about 1.4 uW at TT for
the 62 clusters' 806 gates, 124 ties and 136 flops. The spare flops are clocked (see below) on the
ungated clock roots, so they see every edge. The TT Liberty gives DFFHQNx1 about 0.6 fJ of clock
energy a cycle with D constant, and its 0.49 fF pin adds about 0.24 fJ, which is about 1.0 uW a
flop at 833 ps. With the tree's share of 0.27 uW a sink, 136 flops add about 0.17 mW. The power
goal of 45.0 mW leaves 0.55 mW over 2.2's 44.45 mW.

Clusters
~~~~~~~~

The target is that every standard-cell register lies within 25 um (Manhattan) of each type of a
cluster, and of a spare flop on its own clock. On a square lattice of pitch p, no point lies more
than p from a node. A cluster's box is 6 um by two rows, so its cells stand up to 3.3 um from its
centre, and registers move by up to about 1.5 um in the later legalizations. With 5 um left for
both, the pitch and the reach checked at insertion are 20 um.

The stage flow/spares.tcl runs after scan stitching, on the legal global placement. It finds the
registers and their clocks by query, then:

- moves each lattice node to the least crowded free spot near it (cell area in 5 um bins, among
  the free spots within 3 um of the nearest one);
- drops a node that has no register within 20 um, and merges nodes that end closer than 8 um;
- gives a register still out of reach a cluster of its own at the nearest free spot;
- places the cells of each cluster in rows across its box and legalizes them with the rest, then
  fixes them.

A spot is free outside the macros and their halos, the slice columns (one box over each column's
registers), the tap memories' pin channels (their soft blockages), a 3 um band along the core
edge where the port buffers stand, and the notch, each with 1 um of clearance. A pin channel is
10.8 um wide and 42 um deep, so a register near its top lies more than 25 um from any spot outside
it. For such a register alone the cluster stands in the channel's middle, between the halos with
their clearance (4.48 um), in a box of 4.3 um by three rows. The channel's routing runs above the
cells, and a cluster takes no more of it than the logic cells that the placer already puts there.

Ties and the stages
~~~~~~~~~~~~~~~~~~~

Each cluster has two TIELOx1 cells of its own, each tying at most 18 inputs (33 a cluster, 35 with
fabric-clock flops), so a tie net stays inside its cluster. The kit's Liberty and the SDC set no
fanout or capacitance limit that such a net could break, and every repair leaves a dont_touch tie
net as it is. Outputs are left open. The revision
field's tie cells come from the RTL (below).

From the insertion on, every spare, tie cell and tie net is fixed and dont_touch, and each stage
treats them as follows.

======================  ===================================================================
Stage                   Spares and their tie nets
======================  ===================================================================
Synthesis               Spares do not exist yet. The revision cells carry keep in the RTL,
                        which holds a cell that nothing reads.
Detailed placement      The placer does not move fixed cells. Port buffering and the
                        electrical repair skip dont_touch cells and nets.
Clock tree              The tree builder stops on a dont_touch flop, so the spare flops are
                        released for clock_tree_synthesis and the step for small clock nets
                        (which may give any register's net a leaf buffer), and kept again
                        before the repair. Spare gates and ties stay kept throughout.
Repairs (tree, global   repair_timing for setup and hold resizes and buffers far beyond the
route, routed ECO)      failing cones, and skips only dont_touch cells and nets.
Recovery                Swaps SLVT cells only. Spares are LVT.
Decaps and fill         Fill only gaps between placed cells.
Netlist sweeps          None in the flow. Nothing removes a cell with open outputs.
======================  ===================================================================

The insertion stage writes each spare's master, place and orientation (build/flow/spares.tsv),
and the spare report (scripts/spare_report.py) compares the final layout with that record, checks
the ties, the clocks and the revision cells, and measures the reach.

Spare flops
~~~~~~~~~~~

The spare flops are in no scan chain. They are plain flops, and the chains are stitched before
they exist. Each flop's clock pin is on its clock's root net before the tree is built, so the tree
builder balances it as a sink, and its D is tied low.

- A fix that uses a spare flop rewires only D and QN. The tree's cells, places and sinks stay as
  they are, so [frozen] clock_tree holds. The flop hangs on the ungated clock root and is balanced
  with the other sinks of that root. Next to registers behind a clock gate its arrival differs by
  the gate's delay, which the fix's timing must take. With the clock tied off instead, the fix
  would add a sink to a finished tree, unbalanced and outside clock_tree.
- A register that loads on an enable needs a hold mux in front of D (an AO22 and an INVx2), and one
  that needs a reset a NAND2 or NOR2.
- The cost is clock power, about 0.17 mW for 136 flops.
- The spare flops are not scanned. The integration notes give ATPG the spare instances (spare_*)
  to class as tied, since their faults cannot be tested. After a fix a spare flop is a non-scan
  register, an unknown source in capture for its fan-out cone, and the fixed netlist needs new
  patterns that model it so.
- The block has two clocks, and release 2.1's fix changed registers on both. Every cluster has
  two flops on clk, and a cluster within 20 um of an hclk register has two more on hclk.

Revision field
~~~~~~~~~~~~~~

ID is 0xCB0F in bits 31:16, the revision in bits 11:8, and LANES in bits 7:0. The revision reads 0
in release 2.3, so ID still reads 0xCB0F_0005. A metal change can make it 1 to 15.

rtl/revision_ties.v gives each revision bit a TIELOx1 that drives it and a TIEHIx1 beside it
with its output open. Both carry keep, since synthesis removes a cell that nothing reads and
would otherwise fold the constant into the read mux. Synthesis puts each bit on two pins of one
cell of the read mux (an AO32x1). Repair splits a tie net of several pins and gives the new part
an unkept tie cell of its own, which a metal change of the revision cell would miss, so the two
cells, the bit's net and its reader are dont_touch from the floorplan stage on. The spare stage
places each pair, low then high, abutting its reader in the reader's row, and fixes all three.
The spare report checks each pair on the synthesized and the final netlists, and that every pin
that reads the bit in the synthesized netlist is on the low cell's net in the final one.

To flip a bit, every pin of the reader on the low cell's net moves to the high cell's. With the
three cells abutted, the change is the V1 vias on the pins, with their M1 pads, and a short M2
wire. Sign-off's [frozen] check counts a via under the metals that it joins, so such a change
shows on M1 and M2. The metal ECO trial of bit 0 (run 26) changed three V1 vias and five M2 wires
each way, and nothing from M3 up.

Metal-only ECO
~~~~~~~~~~~~~~

A fix on the base layers of release 2.3 changes only M1 to M3 and the vias V1 and V2. The grid,
M4 to M9, the vias from V3 up and every cell stay as they are. A pin that its net reaches by a
via stack from M4 cannot leave that net within these layers (BUSY's pin on the read mux in run
27's layout, run 26), so a fix there takes the signal at another point of the logic, or releases
M4 and holds M5 and above.

1. The fix's gates come from the clusters nearest its registers, with a spare flop on the
   register's clock. Each spare used is recorded with the change.
2. A scripted stage (flow/metal_eco.tcl) reads the routed base layout and changes connections
   only. Spare inputs leave their tie nets for the fix's nets, and spare outputs take the loads.
   No cell is added, moved or resized, and fill is not placed again.
3. The router moves neighbouring wires whatever their wire type. The stage therefore holds every
   other net as special wiring in a scratch session, routes only the changed nets from M2 up, and
   splices their new wiring into the base layout. A changed net keeps its base wiring: only the
   branch to a pin that leaves it is cut, on M1 to M3, and new pins join it there. The stage
   checks that every held net is unchanged byte for byte and that no shape from V3 up changed.
   Sign-off's sampled DRC windows may miss the change, so the stage also runs the deck on a window
   around each change.
4. The router does not count special wiring as joining pins, so a net routed over its kept wiring
   has all its pins reached again, which left 30 markers in the AHB rows (run 29). A net that gains
   pins is therefore held with its old pins, and a tap net of its own routes the new pins to one
   point of it: an open end where the cut reached a held via, or else the old pin nearest them (a
   change list may name another, where that one lies in a crowded spot). The tap's wiring joins the
   net in the splice. A cut stops at a wire end that another wire or via still uses, and a via left
   with a bare pad goes too. The router's own wiring check then finds no open, dead end or ring in
   the whole layout, so no changed net keeps wiring that serves no pin.
5. Sign-off's [frozen] check holds the change, with the base layout's DEF as start:
   keep = ["base_layers", "pins", "outline", "clock_tree"] and the layers that must not change
   (M4 and above with their vias) in layers.
6. Timing is closed without resizing or adding a cell. If a setup path misses, the fix takes
   spares from a nearer cluster, splits a load over more spare gates, or drives a long net with
   the spare BUFx4. If hold misses, free spare inverter pairs or the BUFx4 go into the short path
   as delay, or a spare from a farther cluster adds wire. Both trials report hold at FF.
7. dont_touch lives in the database, not in the DEF or the netlist. A functional ECO that runs
   repair or placement from either must set it again on every spare, tie net and revision cell,
   by the record and the revision names. The metal-only stage runs neither, and it compares every
   cell's master, place and orientation after the edits with the base, so no spare can change
   in it.

Outcome of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

The spare stage placed 63 clusters, one of them in a pin channel, with 1,083 spares of 132.09 um2
(1.57% of 2.2's cell area), and every register lies within 21.3 um of each spare type and of a
spare flop on its own clock (run 27). Every spare and revision cell kept its master and place to
the final layout. The spare flops raised power from 44.45 to 44.70 mW, and setup and hold ended
at +22.7 and +11.5 ps. The review's two high findings were fixed before the layout that was signed
off: the revision cells are kept from the floorplan on, and the ECO stage keeps a changed net's
wiring on M4 and above. Both metal-only trials passed sign-off's frozen, routing, DRC, LVS and
timing checks on the routed layout (run 26). A first status trial on BUSY failed, because its
read-mux pin comes down from M4, and the method above now names that case.

STATUS.CLIPPED by metal
-----------------------

Release 2.4 is the first metal-only change on release 2.3's base layers. CLIPPED (pk_tdata[57])
reaches only the tracking stage, while the host that loads the taps is the one that can act on a
saturated calibration. STATUS bit 3 therefore gains a sticky CLIPPED flag on the hclk side, as the
interface note states, and ID reads 0xCB0F_0105 (revision 1). The change is eco/clipped_status.patch
to a copy of rtl/, so that rtl/ and the flow still build release 2.3, and the change list
flow/metal_eco/clipped_status.tcl builds the same function from spares on 2.3's routed layout.

Logic
~~~~~

The new function follows DETECTIONS:

- On clk, clipped_toggle flips when the last beat of a packet with pk_tdata[57] at 1 is taken, and
  clears with the synchronized fabric reset, as detection_toggle does. The compute reset leaves it.
- On hclk, a two-flop synchronizer, one flop of the previous value for the edge, and the sticky
  register status_clipped. The edge is masked while fabric_reset_seen or the synchronized
  acknowledge is high, as the other toggles are.
- status_clipped is cleared by hresetn, set by the edge, and else cleared by a STATUS write with
  hwdata[3] at 1. A set wins over a clear in the same cycle.
- hrdata[3] reads status_clipped in STATUS, and as before in the other registers.

The detection and error toggles pass a third flop on hclk, so the edge of their clear arrives while
the acknowledge still masks it. The clipped toggle needs none. It clears at the clk edge at or
before the one that raises fabric_reset_ack, so its clear reaches the edge compare at most one hclk
cycle after fabric_ack_sync rises, when the acknowledge still masks it. It can also arrive a cycle
before, when fabric_reset_seen still masks it. One flop fewer puts CLIPPED from two hclk cycles
before DETECTIONS counts the packet to the same cycle, never after, which the interface note
states and the bench holds.

Spares
~~~~~~

The logic takes 5 flops and 20 gates from five clusters. Only D and QN of a spare flop are rewired,
and the inverters after the flops keep every register at the RTL's polarity, since the flops have
QN only.

=========  ==========================  ============================================================
Cluster    Spares                      Function
=========  ==========================  ============================================================
spare_48   2 INVx2, NOR2, XOR2,        the toggle and its next value, beside detection_toggle
           2 NAND2, AOI22, BUFx4,      (127, 109 um); the BUFx4 drives the crossing
           flop (clk)
spare_29   BUFx4                       the crossing's repeater (71, 140 um)
spare_12   INVx2, 2 flops (hclk)       the synchronizer (26, 152 um), with the inverter between
                                       its stages
spare_04   2 INVx2, XOR2, 2 NOR2,      previous value, edge and mask, STATUS decode, the sticky
           NAND2, AOI21, 2 AO22,       register and the read mux of hrdata[3], beside the AHB
           2 flops (hclk)              registers (11, 150 um)
spare_03   AO22                        register_write and hwdata[3] (11, 132 um)
=========  ==========================  ============================================================

The last beat (pk_tvalid, pk_tready and pk_tlast) is the latest signal on clk, from pk_tready's
input at the south edge, and detection_toggle's path from it had +24.4 ps at SS in run 27. The
toggle's next value is therefore formed from early signals, kept and flipped (the XOR2 of the
toggle and pk_tdata[57], each gated by the clear's enable in a NAND2), and the last beat only
selects between them in the AOI22 before D. The last beat is taken beside spare_48 from the INVx2
that carries its complement up from the south edge, with one pin, and a spare INVx2 gives it back,
with a NOR2 for the complement. A first change
list that took the last beat from its AND3 at the south edge loaded that AND3 with 25 um more wire,
and left detection_toggle and the new toggle at -12.5 and -9.5 ps at SS. A second one took it from
the INVx1 beside spare_48 that feeds detection_toggle, whose delay rose by 25 ps under the extra
pin, and left detection_toggle at -12.8 ps. A third gave the INVx2 two pins, 3.7 fF in all, and
left it at +10.6 ps (run 29).

The change list names each net that it takes from the base layout by its driver's or a load's pin,
and fails if that pin is on another net. The base nets are the last beat and its complement,
pk_tdata[57] inverted (the hold buffer of its scan path), the toggle-clear enable of
detection_toggle, the mask (fabric_reset_seen or fabric_ack_sync), phase_register's decode,
register_write, hwdata[3] and hresetn after their input buffers, and hrdata[3] before its port
buffer. That net reaches the port buffer on M4, so the port buffer keeps it: the new AO22 drives
it, and the read mux's AO222 moves to a new net into the AO22's A pair. Revision bit 0 moves its
reader's two pins from the tie-low cell to the tie-high cell, as in trial revision_bit0 (run 26).

Crossing and constraints
~~~~~~~~~~~~~~~~~~~~~~~~

The toggle crosses to hclk through the two BUFx4 into the synchronizer's first stage, about 150 um
in all (90 um to spare_29, then 60). A DFFHQNx1 cannot drive that on M2 and M3 within the slew
limit at SS, so the toggle's QN drives only the inverter and the XOR2 beside it, and the inverter
the first BUFx4. Both modes'
constraints bound every path from clk to hclk by one compute period (set_max_delay 833 or the
shift clock's period, -ignore_clock_latency) and cut its hold check, so the new crossing needs no
constraint of its own. signoff/cobija_bf_2_4.toml lists it under [[crossing]] as a synchroniser.

Timing and layers
~~~~~~~~~~~~~~~~~

- The clk path from pk_tready ends in a spare INVx2, the NOR2 and the AOI22 at the toggle's D,
  where detection_toggle has an INVx1, an AO33 and a hold buffer. The complement's INVx2 gains one
  pin about 1 um from its loads. pk_tdata[57] comes 57 um from pk_out's register through its scan path's
  hold buffer, a BUFx4, whose own path has over 600 ps of slack.
- The hclk paths lie within 30 um and have a 2 ns period. Abutted hclk spare flops come to about
  +8 ps of hold at FF; the synchronizer's two flops are 1.6 um apart with an inverter between them.
- hrdata[3] gains one AO22 and about 7 um before its port buffer, inside the port's 1 ns budget.
- Changed nets are routed on M1 to M3 with V1 and V2. M4 and above with their vias are held. No pin
  that leaves its net is reached from M4: hrdata[3]'s net keeps its M4 wire to the port buffer,
  and the revision reader's pins are on M1 and M2.

The change's run record gives each spare's distance to what it joins, the nets changed, the shapes
added and removed by layer, the masks that change, and the slack of every new path at SS and FF.

Test and ATPG
~~~~~~~~~~~~~

The five spare flops are non-scan registers. In shift mode they keep capturing their functional D,
which reads scan data through the AHB decode and the mask, and they drive only status_clipped and
hrdata[3], which shift does not observe. The flops without a reset (the toggle starts unknown until
the synchronized fabric reset clears it, the synchronizer and the previous value) power up
unknown. Their edge is masked until the fabric reset's round trip has ended, by when they hold the
cleared toggle. For ATPG each is an unknown source in capture for its cone, and the patterns of
release 2.3 are regenerated.

Outcome of release 2.4
~~~~~~~~~~~~~~~~~~~~~~

The change list routed clean on M1 to M3 once a tapped net's new pins were routed to one point of
it (run 29), with 25 spares, 47 nets and 73 pins changed, no cell touched and nothing from V3 up.
The last beat's fourth route met the setup goal: detection_toggle ends at +18.4 ps at SS against
+24.4 ps in release 2.3, the new toggle at +32.5 ps, and hold at FF at +11.6 ps (run 30). The
synchronizer's stages have +17.3 ps of hold at FF with the inverter between them, and the crossing
takes about 236 ps of its 833 ps bound. Power (44.70 mW), drop (0.90%) and cell area are release
2.3's. The spares left reach every register within 26.8 um (XOR2x2) and within 25.4 um for an hclk
flop, so a later fix on hclk near the AHB registers has two hclk spare flops in spare_03, spare_05,
spare_11 and spare_13 each.

The reset handshakes by metal
-----------------------------

Release 2.5 is a metal-only change on release 2.4's routed layout, with two mends of the reset
handshakes between the clock domains. ID reads 0xCB0F_0205 (revision 2). The RTL changes are
eco/fabric_ack_kept.patch and eco/compute_flag_held.patch on release 2.4's copy, and the change list
flow/metal_eco/fabric_ack_kept.tcl makes the same function on 2.4's layout.

- The fabric side takes the first sighting of fabric_ack_sync as the end of the fabric reset's
  round trip: it clears fabric_reset_seen one hclk cycle later, and the mask of the status toggles
  (fabric_reset_seen or fabric_ack_sync) falls when the synchronized acknowledge does. The clear of
  detection_toggle and error_toggle reaches the edge compare one hclk flop behind the acknowledge,
  so the acknowledge must stay high until the flag falls. A compute reset therefore leaves
  fabric_reset_ack alone.
- The clk side clears compute_reset_seen on the synchronized reset_ack. A compute reset that comes
  after the flag has fallen but while its acknowledge is still high must not be ended by that
  acknowledge, because the hclk side may have seen the flag low, launched a request in the gap and
  then dropped it, and the late acknowledge of that request would be taken for the next one's.
  Such a reset is therefore held pending until the acknowledge is low, and only then raises the
  flag.

Logic
~~~~~

fabric_reset_ack is the AND of the synchronized flag, no synchronized request, no acknowledge and
no access step, on every clk edge. In a compute reset the request channel's acknowledge and the
access step are cleared from the reset's second edge, so the flag is acknowledged during the reset
as soon as the request has fallen, and held until the flag falls.

reset_pending is high after a clk edge at which the compute reset or reset_pending is high,
reset_ack_sync is high and the flag is low. compute_reset_seen is set when the reset or
reset_pending is high and reset_ack_sync is low, and cleared when reset_ack_sync is high, the
request is low and the reset is over. A reset that meets a low acknowledge, the normal case,
raises the flag at once as before, and a reset that finds the flag high keeps it high to its end,
however early the acknowledge comes. A reset that comes after the flag has fallen, while the
acknowledge is still high, waits in reset_pending until the hclk side has dropped the acknowledge,
and the hclk side then sees COMPUTE_RESET rise once more. Memory requests are refused while the
flag or reset_pending is high. A flag never rises while the acknowledge is high, so every
acknowledge that ends a round trip answers the flag that it clears, and the request that the hclk
side drops on that flag is low at clk before the flag clears.

A fabric reset also cuts reset_ack for one hclk cycle, after which reset_ack rises again while
the hclk side still sees the old flag. A compute reset in that cycle raises a flag that the restored
acknowledge ends, which release 2.6 mends (Two fabric resets by metal).

Spares and wiring
~~~~~~~~~~~~~~~~~

The acknowledge flop's D comes from an AND5 whose B input is the buffered complement of the compute
reset. B's wiring comes down from M4, so B cannot leave its net on M1 to M3. Three spares of
spare_12, 11 to 13 um from the AND5, make the AND of the other four inputs instead: a NAND2 of the
flag and no access step, an OAI21 whose A2 stays on its tie-low net as a NAND2 of no acknowledge
and no synchronized request, and a NOR2 of the two into the flop's D. The AND5 keeps its inputs
and loses its load. The cluster's first NAND2 is not used, because every route to its B pin
shorts its Y on M1, and the first NOR2 left a V1 corner-spacing marker that the router does not
check.

compute_reset_seen's D comes from an AO221 (the flag and the synchronized request, the flag and no
synchronized acknowledge, and the compute reset on C). C's branch leaves its net on M2 and M3
below a via that another branch keeps. Six spares make the rest. Inputs left on the cluster's
tie-low net make an AOI22 and an OAI21 into NAND2s and an AO22 into an AND2, because spare_12's
first NAND2 cannot be reached.

=========================  ======================  ==================================================
Spare                      Function                Inputs
=========================  ======================  ==================================================
spare_12_aoi22x1_1         reset or pending        no compute reset, not pending (A pair)
spare_12_ao22x1_2          the flag's set term,    reset or pending and no synchronized
                           on the AO221's C        acknowledge, the flag and the compute reset
spare_12_nor2x1_1          acknowledge high, flag  no synchronized acknowledge, the flag
                           low
spare_12_ao22x1_1          pending's next value    reset or pending, the NOR2 (A pair)
spare_12_dffhqnx1_1 (clk)  reset_pending, QN       the AO22 above
spare_04_oai21x1_1         flag or pending, into   not the flag (its QN) on A2, not pending
                           the NOR2 of no (busy
                           or flag)
=========================  ======================  ==================================================

Revision 2 moves the two reader pins of bit 0 back to the tie-low cell and those of bit 1 to the
tie-high cell.

Timing and layers
~~~~~~~~~~~~~~~~~

The new gates sit between flops of one clk leaf within about 15 um of spare_12 and spare_04, on
paths that start at synchronizer and request-channel flops, so setup at SS and hold at FF keep a
wide margin. 26 nets change, on M1, V1, M2, V2 and M3, and nothing from V3 up. Every other net
keeps its wiring byte for byte.

Two fabric resets by metal
--------------------------

Release 2.6 is a metal-only change on release 2.5's routed layout. ID reads 0xCB0F_0305
(revision 3). The RTL change is eco/fabric_reset_settled.patch on release 2.5's copy, and the
change list flow/metal_eco/fabric_reset_settled.tcl makes the same function on 2.5's layout.

Both round trips between the clock domains end on an acknowledge level. After a round trip the old
acknowledge is still seen for a few hclk edges, and a fabric reset in that time breaks either one:

- The fabric side clears fabric_reset_seen on the first sighting of fabric_ack_sync. A second
  fabric reset that comes while the first one's acknowledge is still seen raises the flag, and the
  old acknowledge clears it one hclk cycle later. The clk side then sees a flag of about 2 ns,
  clears detection_toggle, error_toggle and clipped_toggle once more, and the clear's flip reaches
  the edge compare after the mask has fallen. One packet then counts twice, and an input error from
  before the second reset sets PACKET_ERROR.
- The fabric reset clears reset_ack for one cycle, and reset_ack rises again while reset_seen_sync
  still shows the compute reset flag that it answered. A compute reset in that cycle raises its
  flag, and the restored acknowledge ends that round trip within a few clk cycles. The hclk side
  may then never see the second reset, and a TAPS or GRID access that waits across it is served
  with OKAY where the interface note gives ERROR.

Logic
~~~~~

A three-bit shift register holds hresetn at the last three hclk edges, and fabric_reset_settled is
high when hresetn is high at the current edge and at those three. The fabric side clears
fabric_reset_seen only on fabric_ack_sync with fabric_reset_settled, and gives reset_ack only with
fabric_reset_settled. A reset still raises fabric_reset_seen at the edge that first samples hresetn
low, so the clk side clears ENABLE by the third clk edge, or the fourth when the synchronizer's
first sample resolves late, as before. The mask of the status toggles (fabric_reset_seen or
fabric_ack_sync) and the idle condition of the request channel are unchanged.

The register has no reset and depends on hresetn alone, so both round trips leave reset in a known
state in a four-state simulation. A design that held the second reset pending until the old
acknowledge fell was tried first. It takes the acknowledge into the flag's next state during the
reset, so at power-up the flag, the acknowledge and their synchronizers stay unknown in a loop, and
STATUS and DETECTIONS read X in the check of unknown outputs after reset.

Why three edges suffice
~~~~~~~~~~~~~~~~~~~~~~~

An acknowledge is low at its synchronizer's input at most four clk periods after the flag that it
answers has fallen on hclk: up to two clk edges for the flag's first stage, since one sample may be
metastable and resolve to the old value, one for the second stage and one for the acknowledge
flop. That is 3.33 ns at 833 ps and 3.77 ns at 943 ps. With hclk at 2 ns the hclk synchronizer's
first stage takes the low at the second hclk edge after the flag fell, with 0.1 ns to spare at
943 ps, and the acknowledge is not seen from the fourth edge on. A second reset is sampled at the
first edge after the flag fell at the earliest, so the old acknowledge is seen at most at the two
edges after that reset's first low edge. fabric_reset_settled is high from the fourth edge after
the reset's last low edge, which leaves one hclk cycle of margin at 2 ns. At 1.6 ns the old
acknowledge can be seen at the third edge and the margin is nil. The same count holds for the
compute reset flag seen through reset_seen_sync, whose tail reset_ack would otherwise answer. That
flag can fall after the reset, when a reset_ack already in the clk synchronizer clears it, and is
then last seen at the third edge after the reset's first low edge, still before
fabric_reset_settled rises.

A new acknowledge is a level that stays high until its flag falls, so a round trip that starts at
the reset still ends. By the same count the new acknowledge of a one-cycle fabric reset is first
seen at the third or fourth edge after it, so the flag falls at most one hclk cycle later than in
release 2.5, and the mask by the eighth edge, inside the twelve that the interface note gives for a
packet that ends during a fabric reset.

Spares and wiring
~~~~~~~~~~~~~~~~~

The history flops are DFFHQNx1 spares on hclk, and each holds its bit itself, so an inverter joins
each QN to the next D. Cluster 03 has two hclk flops, so the third is cluster 11's. The AND of the
history is a NAND2 of the first two bits and a NOR2 with the third bit's QN, and an AO22 with its B
pair on the tie-low net makes the AND with hresetn. The AO21 before fabric_reset_seen holds the
flag while its A1 input (no synchronized acknowledge) is high, and A1 now comes from a NAND2 of
the acknowledge and the history. Cluster 04 has no free inverter, so the acknowledge is inverted by
cluster 12's.

=========================  ======================  ==================================================
Spare                      Function                Inputs
=========================  ======================  ==================================================
spare_03_xor2x2_1          hresetn, delayed        hresetn on A, B on the tie-low net
spare_03_hclk_dffhqnx1_1   history bit 0, QN       the XOR2
spare_03_invx2_1           history bit 0           its QN
spare_03_hclk_dffhqnx1_2   history bit 1, QN       the inverter above
spare_03_invx2_2           history bit 1           its QN
spare_11_hclk_dffhqnx1_1   history bit 2, QN       the inverter above
spare_03_nand2x1_1         not bits 0 and 1        history bits 0 and 1
spare_03_nor2x1_1          all three bits high     the NAND2, history bit 2's QN
spare_03_ao22x1_2          fabric_reset_settled,   the NOR2 and hresetn (A pair); the AND3 before
                           into reset_ack's AND3   reset_ack takes it on C in place of hresetn
spare_12_invx2_1           fabric_ack_sync         the second stage's QN
spare_04_nand2x1_2         the flag's hold term,   the inverter above, the NOR2
                           into the AO21's A1
=========================  ======================  ==================================================

Revision 3 moves the two reader pins of bit 0 back to the tie-high cell, beside bit 1.

Timing and layers
~~~~~~~~~~~~~~~~~

Every new path is on hclk at 2 ns. hresetn's branch to the first history flop held by 0.9 ps at FF
straight from the port's buffer, so it passes the cluster's XOR2 first. The changed nets run on M1,
V1, M2, V2 and M3, and nothing changes from V3 up. Every other net keeps its wiring byte for byte.
