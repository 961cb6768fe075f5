Cobija-BF interface
===================

This note gives what is seen at the ports and registers of `cobija_bf`, with the outcome, or the
freedom of order, wherever two requests meet on one address or resource. The function behind it
is in the plan.

Ports
-----

=================  ====  =====  =====  ========================================================
Port               Dir   Bits   Clock  Use
=================  ====  =====  =====  ========================================================
clk                in    1             compute clock, 943 ps (833 ps from release 2.0)
rst_n              in    1      clk    compute reset, active low, sampled on clk
det_tvalid         in    1      clk    detection input, AXI4-Stream
det_tready         out   1      clk
det_tdata          in    128    clk    four samples, channel 4 b + i in [32i+31:32i]
det_tuser          in    16     clk    range and Doppler bin, taken from beat 0
det_tlast          in    1      clk    on beat 47
pk_tvalid          out   1      clk    peak output, AXI4-Stream
pk_tready          in    1      clk
pk_tdata           out   64     clk    one peak a beat
pk_tuser           out   16     clk    the detection's TUSER
pk_tlast           out   1      clk    on the packet's last beat
hclk               in    1             fabric clock, 2 ns, no slower
hresetn            in    1      hclk   fabric reset, active low, synchronous
hsel               in    1      hclk   AHB-Lite slave select
haddr              in    16     hclk
htrans             in    2      hclk
hwrite             in    1      hclk
hsize              in    3      hclk
hburst             in    3      hclk   not used
hprot              in    4      hclk   not used
hwdata             in    32     hclk
hready             in    1      hclk
hreadyout          out   1      hclk
hresp              out   1      hclk
hrdata             out   32     hclk
scan_en            in    1      both   scan shift enable, also the clock gates' test enable
scan_in            in    8      both   chain inputs, chains 0 to 6 on clk, 7 on hclk
scan_out           out   8      both   chain outputs
=================  ====  =====  =====  ========================================================

Detection input
---------------

A detection is a packet of 48 beats. Beat b carries channels 4 b to 4 b + 3, sample i in
det_tdata[32i+31:32i] as {Q, I}. TLAST is set on beat 47, and TUSER of beat 0 is kept for the
output packet. det_tready is low at least every other cycle, since the channel buffer takes one
64-bit word a cycle, so the input accepts at most one beat every two cycles.

The channel buffer has two halves. det_in fills the free half, and the engine reads the other.
When both halves hold packets that are not yet calibrated, det_tready stays low until
calibration of the older one ends.

===========================================  ====================================================
Case                                         Outcome
===========================================  ====================================================
TLAST before beat 47 (short packet)          The packet is dropped, its half stays free, and
                                             STATUS.PACKET_ERROR is set.
No TLAST on beat 47 (long packet)            The first 48 beats form the detection. Later beats
                                             up to the one with TLAST are accepted and dropped.
                                             STATUS.PACKET_ERROR is set when beat 47 is taken
                                             without TLAST.
Both halves full                             det_tready is low, except for the dropped beats of
                                             a long packet. No beat of a packet is lost.
ENABLE is 0                                  Packets are buffered until both halves are full,
                                             then det_tready stays low.
Compute reset                                Both halves are emptied. A partly received packet
                                             is dropped, and the next beat after the reset is
                                             taken as beat 0.
===========================================  ====================================================

Peak output
-----------

Each detection gives one packet of one to four beats, best peak first.

=========  ==================================================================
Bits       Field
=========  ==================================================================
[15:0]     magnitude m of the peak
[21:16]    azimuth bin, 0..63
[23:22]    zero
[27:24]    elevation bin, 0..15
[31:28]    zero
[39:32]    azimuth offset, Q1.7
[47:40]    elevation offset, Q1.7
[49:48]    rank, 0 for the best peak
[55:50]    zero
[56]       EMPTY: 1 in the single beat of a packet without a peak, whose
           other bits are zero apart from CLIPPED
[57]       CLIPPED: 1 in every beat of the packet when a calibrated result
           of the detection saturated (release 1.1; zero in release 1.0)
[63:58]    zero
=========  ==================================================================

CLIPPED is a property of the detection, so it has the same value in every beat of its packet,
the EMPTY beat included. It is 1 when at least one of the 192 calibrated results y[c], in either
part, lay outside -32768 .. 32767 before sat16 clamped it, and 0 otherwise. A saturated
calibration distorts the angle spectrum and can raise false peaks, so the tracking stage may
discount such a detection. Results that only equal -32768 or 32767 without clamping do not set
it.

pk_tvalid, pk_tdata, pk_tuser and pk_tlast hold while pk_tready is low. A stalled output stalls
the engine before it writes the next detection's results, and through the channel buffer the
input. Packets leave in detection order.

AHB-Lite slave
--------------

The slave takes 32-bit transfers only. It answers in its data phase. Register accesses have no
wait state. Tap-memory accesses wait until the compute domain has served them, typically 5 to 8
hclk cycles. An ERROR response takes two cycles (hreadyout low, then high, with hresp high in
both). IDLE and BUSY transfers get a zero-wait OKAY.

============  =============  ====  ==================================================================
Address       Name           Type  Content
============  =============  ====  ==================================================================
0x0000        CTRL           RW    [0] ENABLE, reset 0
0x0004        THRESHOLD      RW    [15:0] peak threshold, reset 0x0100
0x0008        STATUS         RO    [0] BUSY, [1] COMPUTE_RESET, [2] PACKET_ERROR, [3] CLIPPED (release
                                   2.4; 0 in 2.3); write 1 to bit 2 or 3 to clear it
0x000C        DETECTIONS     RO    [15:0] packets sent since the fabric reset, wrapping
0x0010        ID             RO    [31:16] 0xCB0F, [11:8] REVISION, [7:0] LANES; 0xCB0F_0005 at revision
                                   0 (release 2.3), 0xCB0F_0105 at revision 1 (release 2.4),
                                   0xCB0F_0205 at revision 2 (release 2.5), 0xCB0F_0305 at
                                   revision 3 (release 2.6)
0x2000        TAPS           RW    tap k of channel c at 0x2000 + 32 c + 4 k, c = 0..191
0x3800        GRID           RW    grid entry n at 0x3800 + 4 n, n = 0..127
============  =============  ====  ==================================================================

In CTRL, THRESHOLD, STATUS, DETECTIONS and ID, bits that the table does not list read 0, and writes
to them are ignored.

REVISION is the metal revision of the layout: 0 in release 2.3, 1 in release 2.4, the first
metal-only change, which adds STATUS.CLIPPED, 2 in release 2.5 and 3 in release 2.6, which mend
the reset handshakes between the clock domains (Resets). Software tells the parts apart by it
(doc/integration.rst).

STATUS is at 0x0008. BUSY is 1 while a detection runs (Outcomes at the AHB port), as seen through
a synchronizer on hclk. The PACKET_ERROR and CLIPPED bits are cleared by writing 1 to them, each on
its own: a write of 0x4 clears PACKET_ERROR alone, 0x8 CLIPPED alone, 0xC both. A write to another
read-only register is ignored with OKAY. An access to any other address gets ERROR.

CLIPPED (release 2.4) tells the host, which loads the taps, that a detection's calibration
saturated, without reading the output stream: it is set when a packet whose CLIPPED bit is 1 has
left the block, that is when its last beat is taken, an EMPTY packet's single beat included. A
packet with CLIPPED at 0 leaves it as it is. It stays set until software writes 1 to bit 3, or a
fabric reset clears it; the compute reset leaves it. A set and a clear in the same hclk cycle
leave it set, as for PACKET_ERROR, so that no clipped packet goes unseen.

Outcomes at the AHB port
~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  =======================================================
Case                                       Outcome
=========================================  =======================================================
hsize other than word                      ERROR, nothing written.
TAPS or GRID access while a detection      ERROR, memory unchanged. A detection runs from its
runs                                       start until its refinement ends, also while it waits
                                           for pk_out to send the previous packet. A packet that
                                           waits in pk_out alone, or full halves with ENABLE at
                                           0, leave BUSY at 0 and the access gets OKAY. Whether
                                           an access and a detection start that meet in one clk
                                           cycle see the access first is decided on clk: the
                                           access is either served before the detection starts
                                           or gets ERROR.
TAPS or GRID access during a compute       ERROR, also when the reset begins while the access
reset                                      waits, and until the fabric has seen the reset end.
                                           A write that gets this ERROR may or may not have been
                                           done.
Write of THRESHOLD during a detection      Takes effect at the next detection start.
Fabric reset during a memory access        The access may or may not be done. The next memory
                                           access waits until both sides of the request channel
                                           are idle.
Fabric reset alone                         Registers return to their defaults, and ENABLE = 0
                                           stops the engine after its current detection.
Write of STATUS with bit 2 or 3 set        Clears PACKET_ERROR (bit 2) or CLIPPED (bit 3); a bit
                                           written 0 is left as it is. An error or a clipped
                                           packet seen in the same hclk cycle as the clear leaves
                                           its bit set.
Read of STATUS after a clipped packet      In release 2.4 CLIPPED shows the packet by the same
                                           rule as DETECTIONS (Resets). A read of DETECTIONS that
                                           counts the packet is never followed by a read of STATUS
                                           that shows CLIPPED at 0, unless a clear or a fabric
                                           reset came between, or the packet ended in the fabric
                                           reset's window (Resets).
=========================================  =======================================================

A memory write of one 32-bit half is done on clk as a read, a merge and a write of the 64-bit
word. A read returns the addressed half.

Resets
------

Both resets must be applied at power-up, and each may later be applied alone. The tap and grid
memories are not cleared by either reset and start with unknown contents, so they are loaded over
AHB before ENABLE is set. pk_tdata and pk_tuser have no reset and carry no meaning while
pk_tvalid is low.

The compute reset rst_n is sampled by two flops on clk. It acts from the second edge after the
first edge that samples it low, so beats taken at that first edge and the next are transfers on
both streams. A packet whose last beat is taken there is counted in DETECTIONS, and an input
error found there sets PACKET_ERROR. From the second edge det_tready and pk_tvalid are low, and
pk_tlast from the third. Every detection in flight is then dropped, and a packet whose first
beat was taken may be cut. det_tready rises within three cycles after the first edge that samples
rst_n high. The registers, DETECTIONS and PACKET_ERROR included, and the memories keep their
contents, and STATUS.COMPUTE_RESET is set until the fabric has seen the reset end. A compute
reset that comes before the fabric has seen the previous one end may let COMPUTE_RESET read 0 for a
few cycles and then 1 again until the fabric has seen the second end. After a fabric reset the
fabric side does not answer a compute reset until hresetn has been sampled high at four hclk edges
in a row, so COMPUTE_RESET stays set that much longer. Releases before 2.6 break some of these
rules when resets come close together (doc/integration.rst).

The fabric reset hresetn returns CTRL, THRESHOLD, DETECTIONS, PACKET_ERROR and CLIPPED to their
defaults, also when a compute reset or another fabric reset falls in its round trip between the
clock domains. No minimum length of a fabric reset and no minimum time between two is needed.
The compute side sees it through a synchronizer and clears ENABLE there. A detection that starts
at or before the third clk edge after the hclk edge that first samples hresetn low (the fourth
when the synchronizer's first sample resolves late) is the current detection and ends with the
THRESHOLD it started with. That edge comes at most seven clk edges after hresetn falls, at both
clock periods. No later detection starts, however long hresetn is held, until ENABLE is
written 1.

DETECTIONS, PACKET_ERROR and CLIPPED follow the ports through a toggle on clk and a synchronizer on
hclk. With an hclk slower than 2 ns, two input errors within about one hclk period could cancel in
the error toggle. A packet or an error is shown by every read whose address phase is sampled 6 or
more hclk cycles after the clk edge that took the packet's last beat or found the error. A packet
that ends while a fabric reset is in progress, from the hclk edge that samples hresetn low to the
twelfth hclk edge after the first that samples it high, may or may not be counted. CLIPPED's edge
is compared one hclk flop earlier, so a clipped packet may or may not set CLIPPED up to the
thirteenth edge, and in that window DETECTIONS may count a clipped packet that leaves CLIPPED at 0.
The compute reset does not touch the toggles, and a packet whose last beat is taken at the compute
reset's first edge sets CLIPPED as it is counted.

Outside that window, CLIPPED shows a clipped packet from two hclk cycles before DETECTIONS counts
it to the same cycle, and never after it: a read of DETECTIONS that counts a clipped packet finds
CLIPPED set in every later read of STATUS until it is cleared.

Scan
----

In shift mode scan_en is 1, both clocks run at 100 MHz and rst_n and hresetn are held high.
Chain i runs from scan_in[i] to scan_out[i]. The chains are stitched after placement, so the RTL
ties scan_out to 0.
