Design review
=============

The plan was read by reviewers who had no part in it and were given only the requirements and
the plan. Each finding below came with a failing case, was checked against the plan and the macro
views, and was fixed in the plan where a fix is given. A second reading of the plan added rows 10
to 14. Release 1.1's change, the CLIPPED bit of the peak beat made by an ECO on the routed
layout, was given to a reviewer of the same kind with the requirements and the plan. Rows 15 to
21 are its findings, and rows 22 to 28 the cases that it worked through and found to hold, each
with the run that covers it. Run 10 is the ECO's run record, and the ECO's files and make
targets (eco/, ``make eco_mask_probe``) stand at commit 1dd49f7.

The plan of release 2.0, the 1.2 GHz grade, was read twice. The grade's plan review gave rows 29
to 33, each fixed before the layout. A fresh reviewer then had the requirements, the change
request for the grade and the plan with its budget by path class, and gave rows 34 to 41. Runs
12 to 18 are the grade's run records.

Release 2.1's verification plan (the plan's Verification section) went to a fresh reviewer with
the requirements and the change request. The reviewer worked resets and memory starts through
each phase and gave rows 42 to 50. Rows 42 and 43 are misses of release 2.0's RTL, fixed in
release 2.1 by the ECO of runs 19 and 20.

Release 2.2's plan (the plan's Power section) went to a fresh reviewer with the requirements and
the change request, who read the gated RTL as it stood and hunted what the memory clock gates and
the SLVT swap-back can break in function, timing and test. Rows 51 to 58 are its findings and rows
59 to 62 cases it worked and found to hold. Runs 22 and 23 are the release's run records.

Release 2.3's plan (the plan's section on spare cells and metal ECOs) went to a fresh reviewer
with the requirements and the change request, who also read the spare stage and the first layout
with spares (run 25) and hunted what the spares, the tie cells and the metal-ECO method can break
in function, timing, test and the base layers. Rows 63 to 71 are its findings and rows 72 to 76
cases it worked and found to hold.

Release 2.4's change (the interface note's CLIPPED, the plan's section "STATUS.CLIPPED by metal",
the RTL patch and the first change list) went to a fresh reviewer with the requirements and the
change request, who hunted what the change and the method can break in function, timing and the
base layers. Rows 77 to 82 are its findings and rows 83 to 87 cases it worked and found to hold.
The change list that the review read took the last beat at the south edge and had not routed;
rows 77 to 79 were fixed before the layout of run 30, and run 29 records the trials.

Release 2.5's first change (eco/fabric_ack_kept.patch, its change list, the bench's warm reset
test and the plan's section on it) went to a fresh reviewer with the change request, who read the
patched copy's RTL and ran scratch benches of the AHB slave and tap_access with random resets and
traffic. Rows 88 to 92 are its findings and rows 93 to 98 cases it worked and found to hold. Row 88
is a miss of releases 2.3 and 2.4 that release 2.5 then mends with eco/compute_flag_held.patch, in
the same change list, and the reviewer's scratch bench passes on the mended copy.

Release 2.6's change (eco/fabric_reset_settled.patch, its change list and the plan's section "Two
fabric resets by metal") went to a fresh reviewer with the plan, the interface note and the earlier
rows, who recomputed the bound, ran a scratch bench of the AHB slave and tap_access with a
synchronizer model whose samples near an input change resolve either way, and traced the changed
flops' logic in the ECO's netlist. Row 99 corrects row 95, row 100 is its finding and rows 101 to
104 cases it worked and found to hold.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A 16 x 16 complex product in one stage needs about 1,086 ps at SS in LVT with the 5%
       derate and 30 ps uncertainty, against 943 ps.
     - high
     - Two-stage multiplier: the carry-save pair is registered and the final add is merged into
       the accumulate and butterfly adders. LVT is the base flavour.
     - Placed timing at SS with scan, clock gates, OCV and uncertainty (runs/)
   * - 2
     - With a strict peak rule tie-broken by scan order, identity taps and one channel at 0.5 on
       grid point (0,0) make every bin 16, and both refinement divisors are 0.
     - high
     - Strict comparison against the earlier neighbours (row 10 refines this). The divisor is
       at least 2 and an assertion checks it.
     - Bench runs flat, plateau and ties; the model's rule
   * - 3
     - hresetn through a two-flop release loses a write issued in the first cycle after reset.
       det_tready stays 1 for one cycle after rst_n falls, and a beat is taken and dropped.
     - high
     - hresetn is the hclk domain's synchronous reset directly. det_tready and pk_tvalid are
       gated by the compute reset synchronizer (row 12 makes its assertion synchronous too).
     - Bench runs with each reset alone in mid-traffic and an access in the first cycle after it
   * - 4
     - Three lanes cannot cover the fourth point of a spectrum word, so every FFT pass needs a
       second sweep and a detection takes about 2,560 cycles.
     - high if chosen
     - LANES takes 4 or 5 only.
     - Trial synthesis at 4 and 5 lanes; the workload's detection_cycles
   * - 5
     - Five lanes needed a ninth SRAM, spectrum pins 128 to 159 and 160-bit result words.
     - medium
     - A fifth lane calibrates only, with its taps in spare words of the four tap memories and a
       repacking buffer for its results. There are eight SRAMs at either value.
     - Trial synthesis at both values
   * - 6
     - The first elevation pass is a 4 x 4 transpose. Column 5's word holds rows 0 to 3 on pins
       0 to 127, all bound for lane 1, whose outputs leave on pins 32 to 63.
     - medium
     - Each lane's group buffer loads the whole read word in that pass, and the read bus
       reaches every lane's slice.
     - Bench, spectrum bit-exact at every bin; placed timing of the group-buffer load
   * - 7
     - The slice rule had no row for 40-bit fields, and lane 3's accumulator bits 32 to 39 mapped
       to pins that do not exist. Read and write rows of one bit are 39 um apart.
     - medium
     - One column a field, wide fields placed from bit j - 14 with the ends in extra columns,
       operands and products in the read-pin band and butterfly registers in the write-pin
       band, S0 and S1 at the same height.
     - The slice report after routing (2 um)
   * - 8
     - The shift SDC holds scan_en, the ICG test enable, at 1, and OpenSTA then passes no clock
       edge, so the shift paths of gated registers go unrepaired and untimed.
     - medium
     - The flow's SDC leaves scan_en free (row 11 extends this to sign-off).
     - Sign-off slack in mode shift at the fast corner; the scan shift simulation
   * - 9
     - The block takes the whole 3% drop limit, though drops add across levels.
     - high as reported
     - No change to the limit. The block is one level, and its 3% is held from its own supply
       pins. Sign-off feeds only the points where the chip's M8 straps cross the block's M7.
       The integration notes state the assumed pitch and the split.
     - Sign-off ir with sources at the stated feed points
   * - 10
     - A target half an elevation bin off centre gives two equal bins, (93, 28) and (93, -28),
       both m = 103. Under a strict rule neither is a peak, and the packet is flagged empty.
     - high
     - A peak is strictly greater than its four cyclically earlier neighbours and greater than
       or equal to the other four. The divisor is then at least 2 and abs(d) at most 0.5.
     - Model case and bench run halfbin (one peak)
   * - 11
     - The shift sign-off SDC held scan_en at 1, so the scan paths of clock-gated registers were
       not timed at sign-off either, and a hold miss after routing would not be reported.
     - high
     - The shift sign-off SDC leaves scan_en free too.
     - Sign-off slack in mode shift; the scan shift simulation on the routed netlist
   * - 12
     - rst_n falling just before a clk edge reached the synchronous resets directly, so an AHB
       tap write in progress could capture a mix of reset and new address bits.
     - high
     - rst_n is sampled by two plain flops in both directions. rst_n must stay low for three
       clk cycles.
     - Bench run compute_reset; crossings check of rst_n as a synchronizer
   * - 13
     - A fabric reset in the middle of an AHB tap write could clear the held address while the
       clk side samples it, and a short compute reset could be missed by the hclk side.
     - high
     - Held request fields are never reset, a new request waits until request and acknowledge
       are idle in both domains, and compute_reset_seen is held until hclk acknowledges it.
     - Bench runs compute_reset and fabric_reset; crossings check
   * - 14
     - A 34-bit carry-save product pair is correct only modulo 2^34. S = C = 0x200000000 is a
       valid pair for 0, yet sign-extended into the 40-bit accumulator it adds -2^34.
     - high
     - The partial products are reduced modulo 2^40 and the product registers are 4 x 40
       bits, with the slice columns sized to match.
     - Lane unit bench (products near zero of both signs); bench run saturation
   * - 15
     - The saturation test of each lane runs after the 26-bit round-up into gather's flag in the
       same cycle as the S1 write, then through a ten-input OR and the set and clear logic. The
       plan gave this path no budget, and the ECO places and routes it last.
     - medium
     - No extra register. The path was measured after the ECO: +124.6 ps at SS from lane 4's
       accumulator to gather's flag on the router's extraction, and sign-off's setup slack of the
       whole block is unchanged at +80.6 ps.
     - Run 10, the ECO's timing report and sign-off slack
   * - 16
     - The three new registers go in after scan stitching, so they are on no chain, their fan-in
       cones are not tested by scan, and the plan's list of registers off the chains is
       incomplete.
     - medium
     - They stay off the chains. The plan says so in Modes, and run 10 gives the cells that this
       leaves to the functional test.
     - Scan shift check on the ECO's netlist (chains unchanged); run 10
   * - 17
     - pk_tdata[57] was a constant in 1.0, with no register behind the pin, and the port budget
       leaves 423 ps inside the block. A flag register placed far from the pin, or on a gated
       clock, breaks the budget or the port's skew.
     - medium
     - pk_out's flag register drives the pin through the port buffer that bit 57 had in 1.0,
       and takes the leaf net of the nearest register on the ungated clock.
     - Run 10, sign-off's port checks and the Liberty check of the 1.1 views
   * - 18
     - If det_ctrl's copy were clocked behind the peak search's clock gate, the edge of its
       strobe could be missing, and a clean detection after a clipped one would read 1. On the
       gather window's gate, a compute reset during the search would not clear gather's flag.
     - medium
     - All three registers are clocked by clk without a gate (plan, Clipped flag). The ECO picks
       their leaf nets among registers on the ungated clock only.
     - Bench run 12 (clipped then clean, back to back, with the output open and stalled)
   * - 19
     - The copies in det_ctrl and pk_out have no reset, so pk_tdata[57] is unknown from power-up
       until the first packet, where 1.0 gave 0.
     - low
     - None. pk_tdata is defined only while pk_tvalid is high, and the four-state check after
       reset counts pk_tdata only then.
     - Unknown outputs after reset on the ECO's netlist
   * - 20
     - Legalizing the new cells among the slice columns could push slice registers past 2 um.
     - low
     - Every start cell is locked while the new cells are legalized, and the frozen placement is
       checked.
     - Sign-off's frozen check (cells moved 0); slice report on the ECO's layout
   * - 21
     - Software cannot tell 1.0 from 1.1: ID reads the same, and a 1.0 block gives bit 57 at 0
       for a saturated detection.
     - low
     - None in the block, since no other port behaviour may change. The integration notes say
       that the chip identifies the release.
     - doc/integration.rst
   * - 22
     - Holds: a clipped packet held by a low pk_tready while a clean detection calibrates and
       waits, and a clipped one behind it, each packet with its own flag.
     - none
     - The flag moves with TUSER (plan, Clipped flag and Control).
     - Bench run 12, held-packet overlap of detections 0 to 4
   * - 23
     - Holds: a compute reset between a clipped detection and its packet. The detection gives no
       packet and the next clean one reads 0.
     - none
     - gather's flag is reset and cleared at group 0; the copies are loaded before use.
     - Bench run 12, resets while the packet waits and during the FFT. Resets mid calibration,
       during the search or in the cycle of pk_load were not run.
   * - 24
     - Holds: saturation in lane 4 only (groups 0 to 37), and in the last group's lanes 0 and 1
       (channels 190 and 191).
     - none
     - Lane 4's result is ready with the others', and S1 word 47 is written before the search.
     - Bench run 12, case clipped detections 2, 4, 6 and 8
   * - 25
     - Holds: lanes 2 to 4 of group 38 hold no channel, and their results must not count.
     - none
     - gather masks them. Their taps lie in words that no AHB address reaches, so the RTL bench
       cannot make them saturate, and mutants of the mask survive it (tb/README.rst of the
       patched copy).
     - Sign-off's gate-level runs, which start the memories at random and at all ones. A
       netlist without the mask fails them (``make eco_mask_probe``, run 10).
   * - 26
     - Holds: results of exactly 32767 and -32768 without clamping leave the flag at 0, and the
       rounding ties on either side of the limits set it or not as sat16 does.
     - none
     - The flag is the clamp of sat16 itself (interface, Peak output).
     - Model test of the flag; bench run 12, detections 1, 5, 7, 9 and 11
   * - 27
     - Holds: an EMPTY packet carries the flag, 0x0300_0000_0000_0000 when clipped.
     - none
     - Interface, Peak output.
     - Bench run 12, detections 4 (clipped) and 5 (clean)
   * - 28
     - Holds without a run of its own: no saturation in interpolation or the FFT can reach the
       flag, a THRESHOLD write or a fabric reset does not touch it, and whatever the flags take
       in shift mode is cleared or reloaded before any functional use.
     - none
     - Plan, FFT and Clipped flag; interface, AHB outcomes.
     - Runs 1 to 11 on the patched design
   * - 29
     - The shift SDC bounds two crossings with set_max_delay 943 ps, and the grade's max delay
       of 833 ps applies in every mode, so sign-off's sdc check fails in shift. The crossings
       themselves take about 714 ps.
     - high
     - The shift SDC bounds its crossings at one compute period of 833 ps (compute_period).
     - Sign-off's sdc and slack in mode shift, runs 17 and 18 (crossings +196.9 ps at SS in
       shift)
   * - 30
     - With tb/ locked, a list in signoff/pending as well turns every run into an error, so a
       missed target listed there would stop every sign-off.
     - high
     - Every open item of the project goes in tb/pending, and signoff/pending is not created.
     - Sign-off's lock and the verdict of runs 14, 17 and 18
   * - 31
     - Releases 1.0 and 1.1 lack the bench and limits that are locked now, so rebuilding them
       from their commits beside today's lock fails lock.
     - medium
     - They are rebuilt in a clone with no lock beside it, and their lock stands as judged at
       their release (runs 09 and 11). The README gives the commands.
     - A clone of 1dd49f7 with no lock beside it: lock not applicable, design and bench pass
       (run 18 record)
   * - 32
     - The SLVT cap cannot bind at placement: release 1.0 read 4.8% after scan stitching and
       21.7% after routing, and every path under 110 ps at 943 ps is repaired at 833 ps.
     - high
     - Each repair stage reads the share and stops the run above 32% (flow/checks.tcl,
       check_slvt_share).
     - Shares per stage in runs 12 to 17; run 15 stopped at 42.6% after the tree; ``make
       slvt_cases`` shows the stop on a bad limit
   * - 33
     - The functional SDC writes the scan ports' 30% as 283 ps, 34% of 833 ps, and the flow
       times scan_en into about 8,500 enable pins at the compute period. scan_out closed at
       only +21 to +29 ps at 943 ps in the flow's view.
     - medium
     - Shares of the period are derived from the period (250 and 600 ps). The flow's SDC bounds
       scan_en at two compute periods. The plan budgets scan_out and scan_en.
     - Sign-off's sdc check; scan_out +307.7 ps and scan_in +318.3 ps at SS in func (run 17);
       run 13 compares the flow with and without the bound
   * - 34
     - The planned fixes of det_t* and pk_tready, moving the hold buffer to the short branch
       and splitting the enable, are moves that the flow's repair does not make: hold buffers
       stay on the D net after the write mux.
     - medium
     - The plan names the fix that the repair makes, sizing and SLVT on the enable decode and
       the port buffers, with its cost in pk_out and det_in, and names detection_toggle in the
       pk_tready class.
     - Run 17: det_t* +32.9 ps and pk_tready +31.0 ps at SS, hold met at FF; SLVT by unit
       (pk_out 17.4%, det_in 4.2%)
   * - 35
     - The SLVT cost is not estimated, and the router's repair resizes the whole design: in the
       first 833 ps layout 4,958 SLVT cells (55%) sit on paths with 100 ps or more of slack.
     - medium
     - The plan states the measured shares per stage and that the share cannot be planned per
       class. ``make slvt_report`` gives the share by unit and the slack through every SLVT
       cell. A pass that swaps SLVT cells back on paths with large slack was not made, since
       the share stays at half the cap.
     - SLVT report of run 17 (3,829 of 7,023 SLVT cells on paths with 100 ps or more)
   * - 36
     - The CLIPPED registers are scan flops in 2.0, so chains 0, 2 and 4 hold 1,217 flops. A
       chain inverts at every hop, so these return a bit inverted where the 1.1 notes say true,
       and a tester set up for 1.1 miscompares.
     - high
     - The integration notes give release 2.0's chain table with lengths and polarity, and the
       plan lists the scan chains as changed. The chip regenerates its patterns for the new
       netlist.
     - Scan shift check on 2.0's final netlist (own checks, runs 17 and 18), against the notes'
       table
   * - 37
     - The plan's reasons for the scan_en bound and the scan_out margin are not those of the
       runs it cites, and scan ports lose 77 ps with the period, not 110 ps.
     - low
     - The plan gives run 03's cause for scan_out (a long wire, cured by port buffers) and
       keeps the bound for scan_en being quasi-static. scripts/path_classes.py moves the scan
       ports by 70% of the period change. The stitch stage writes its worst paths.
     - Run 13 (the bound's effect on SLVT and cells); the stitch stage's path report
   * - 38
     - Hold into the memories' inputs rests on the typical-only SRAM view and is the thinnest
       class, but the plan names only scan hops.
     - low
     - The plan names the memory-input hold class and marks it as an estimate.
     - Runs 14 and 16: +6.7 and +4.4 ps into the tap memories at FF; the ECO stage then
       repaired on sign-off's parasitics, +17.5 ps in run 17
   * - 39
     - The budget table leaves out memory inputs and several units, and one class is misnamed.
     - low
     - The table lists all 32 classes that the script prints. The class is named pk_tready
       input.
     - Plan, Budget by path class, from path_classes.py on run 11
   * - 40
     - The specification still gives 943 ps where verification reads it (plan, interface,
       integration notes), and bounds rst_n in shift, where the shift SDC holds it by case
       analysis.
     - low
     - Grade columns or notes in the plan's clocks and budget tables, the interface's clk row
       and the integration notes; the rst_n row corrected.
     - doc/plan.rst, doc/interface.rst, doc/integration.rst
   * - 41
     - Power, IR drop and the chip's feed are not planned at the grade's SRAM powers.
     - low
     - The plan gives about 69 mW and about 1.8% as estimates, and lists power and feed among
       the changes.
     - Sign-off's power and ir in run 17 (68.8 mW, 1.76%), against 1.1's
   * - 42
     - hresetn held low while a detection runs and others wait in the channel buffer: the compute
       side keeps ENABLE until the fabric's next push, which cannot launch while hresetn is low,
       so the engine starts the buffered detections with the old THRESHOLD.
     - high
     - eco/fabric_reset.patch clears ENABLE on the clk side while the synchronized fabric reset
       is high. The interface states that a start up to the third clk edge after the hclk edge
       that first samples hresetn low (the fourth when the synchronizer's first sample resolves
       late, row 100) is still the current detection.
     - Run 10, held fabric reset and the sweep of 10 to 0 cycles before a start (fails on 2.0's
       RTL, passes on 2.1's); the fault fix_enable_kept
   * - 43
     - A packet whose last beat is taken in the last cycles before a compute reset acts is not
       counted in DETECTIONS, and an input error found there does not set PACKET_ERROR: the
       reset clears the clk side's toggles and the hclk side masks the edges.
     - medium
     - The toggles are cleared by the synchronized fabric reset only, and the hclk side masks
       their edges only during the fabric reset's round trip. The interface states the window in
       which a packet's count is free.
     - Run 9, packets and errors at offsets -4 to 4 (19 failures on 2.0's RTL, none on 2.1's);
       the fault fix_toggle_compute_reset
   * - 44
     - The bench counted a beat at the edges that sample rst_n low as lost, though rst_n passes
       two flops and the port still takes it there.
     - medium
     - Beats at the first two edges that sample rst_n low count as transfers, and the port gates
       are checked from the second edge on (tb/README.rst).
     - Runs 9, 10 and 12
   * - 45
     - The aimed resets rest on cycle counts from a lone run, and one trial could miss its state
       without any check failing.
     - medium
     - Each trial prints its anchor and offset. In run 10 the running detection's pk_tvalid must
       come at the edge of its lone run, which shows that the aim held. The states were found by
       a probe outside the bench at both periods, and the counters are swept over offsets.
     - Runs 9 and 10; tb/README.rst, Resets in every state
   * - 46
     - The proof of no reset on gather's flag cannot be made at gather, where the flag differs
       after the reset. It needs the units that clear and copy the flag, compared after a reset.
     - medium
     - The proof is run at the top, in mode reset, with the gather-level mutants as refuted
       controls (tests/cases/mutants/README.rst). It is undecided within 600 s, as was one at
       bf_core with det_ctrl within 1,141 s, so the mutant stays listed in tb/pending.
     - make mutant_proofs (fails on that job)
   * - 47
     - The random-reset run printed only a pass count, so a detection dropped for the wrong
       reason could not be told from one dropped by design.
     - low
     - Run 12 prints its seed and each detection's expectation beside what came out.
     - Run 12
   * - 48
     - The fabric resets that cut memory writes wrote the value already in the memory, so a write
       that was done could not be told from one that was not.
     - low
     - The writes carry the complement. A write answered OKAY must be found, and the other half
       and the next word must not change.
     - Run 10
   * - 49
     - The interface does not say what the memories and pk_out hold at power-up, which a chip
       bench needs.
     - low
     - doc/interface.rst, Resets: the memories start unknown and are loaded before ENABLE, and
       pk_tdata and pk_tuser have no reset.
     - Runs 7 and 9 (random and all-ones starts); the four-state check of unknown outputs after
       reset
   * - 50
     - The peak units' bench did not state how bit 57 is driven at their boundary.
     - low
     - tb/README.rst states the drive of pk_out's clipped input and the inversions by stall
       setting.
     - tb/unit/run_b.sh, 36 runs
   * - 51
     - The check of an access with its memory's clock stopped compared ce with ce and not
       scan_en, so it could not fail on the RTL as written, and it fired in the four-state
       simulator at the first three clk edges, while ce was still unknown.
     - high
     - The check waits for the compute reset and compares each memory's ce with its gate's named
       enable, so an enable that leaves out an access fails it. A second check, on each gated
       clock's edge, fails an edge without an access and lets an unknown ce pass. Faults
       memory_gate_reads_stopped and memory_gate_open show each check.
     - Sign-off faults (run 1 fails with each); bench in both simulators, run 22
   * - 52
     - The consumers' checks saw their own unit's request, not the enable after the owner muxes
       that reaches the memory, so a mux that follows its owner a cycle late would lose a read
       unseen, as only the kit's unknown read data had shown before.
     - high
     - cobija_bf checks that every unit's request (peak search and engine on S1, engine on S0,
       engine and AHB on the tap memories, calibration on the channel buffer) reaches its memory
       in the cycle it is made. A tap memory whose AHB owner is a cycle late fails run 1. The
       reviewer's late S1 owner loses no request: the search's first read follows its ownership
       by a cycle and the engine makes no S1 request in the cycle the search gives it back, and
       the new checks stay silent in all 12 runs.
     - Fault tap_access_late; bench run 1
   * - 53
     - An ICGx4 in place of release 2.1's BUFx12f makes each memory's clock about 24 ps later at
       SS and 11 ps at FF, which would take hold into the memories' inputs at FF from +17.5 ps
       to about +6 ps, under the flow's 8 ps margin, and read-out setup from +102.5 to +77 ps.
     - medium
     - The flow sizes the gate to ICGx8DC, whose delay matches the buffer's. The clock report
       gives each memory's arrival, and run 22 compares it with 2.1's.
     - Run 22: memory clock arrivals and the path classes of memory read-out and input hold
   * - 54
     - The plan said a stopped memory's read data holds the word last written after a write. The
       kit's model and ours give the old contents of the written word.
     - low
     - The plan says so. No consumer takes read data after a write.
     - None needed (documents)
   * - 55
     - The plan said that the shift mode times no memory path. The shift SDC leaves scan_en free,
       so the gates' enables are not constant there and the memory paths are timed at 10 ns.
     - low
     - The plan says so.
     - Sign-off timing in shift, run 22
   * - 56
     - The recovery stage swaps threshold flavours only, and nothing brings the cell area down,
       while the area target is release 2.1's 8,546 um2 with no margin.
     - medium
     - No downsizing. Every smaller drive of a cell has another width and pin shapes, so it
       would need legalization and new routes, which change the parasitics the swaps were timed
       on. The new layout's area is held by the goal in the configuration.
     - Goal cell_area_um2 in run 22
   * - 57
     - A scan test's capture cycles can write the memories, so the taps and the grid map do not
       survive a scan test.
     - low
     - The integration notes say that the chip loads the taps and the grid map again after a scan
       test.
     - None needed (documents)
   * - 58
     - No check failed when the SLVT share was over 7% or the standard cells' leakage over
       0.090 mW, and the recovery stage's guard band was not in the plan.
     - low
     - make signoff holds both targets (scripts/slvt_share.py --max 7, scripts/power_report.py
       --max-cell-leakage 0.090), and both checks fail on release 2.1's layout. The plan states
       the 25 ps guard band and its reason.
     - Own checks of run 22
   * - 59
     - Holds: 1.345 pJ on each edge of a memory's clock is 3.229 mW a memory at 833 ps and
       25.83 mW for the eight. The access counts, derived again from the RTL, match the power
       report.
     - none
     - None needed
     - runs/power_2_1.txt; power by class in run 22
   * - 60
     - Holds: An ICGx1 alone drives the macro's clock pin at about 294 ps of slew at SS, past the end of
       its table (227 ps). The latch-based gate passes no glitch with an enable from a mux, and
       the enable's setup is timed at the gate.
     - none
     - None needed
     - Clock report of run 22 (slew at each memory pin)
   * - 61
     - Holds: The first access after a long stop, the hand-over of S1, the tap memories and the channel
       buffer halves between units, and a compute or fabric reset in an access cycle behave as in
       release 2.1. Unknown enables at power-up do not write the arrays.
     - none
     - None needed
     - Bench runs 1 to 12, and the four-state check of unknown outputs after reset
   * - 62
     - Holds: The stale words of group 38 are tap memories 2 and 3's word 151, and the peak search's
       stale words reach no reported decision. No memory gets an edge in shift.
     - none
     - None needed
     - Bench run 4 (case hidden); the peak search's own check of its takes
   * - 63
     - Synthesis puts each revision bit on two pins of one AO32x1 of the read mux. The placement
       stage's repair split each such tie net before the spare stage kept it, and gave the second
       pin a tie-low cell of its own. Moving the revision cell's pins to the tie-high cell would
       leave that pin low, so ID would still read revision 0.
     - high
     - The revision cells, the bit's net and its reader are dont_touch from the floorplan stage
       on. The spare report checks that every pin that reads a bit in the synthesized netlist is
       on the revision cell's net in the final one, and a flip moves every such pin.
     - Spare report and its bad cases (make spare_cases); trial revision_bit0 (run 26)
   * - 64
     - The metal-ECO method routed each changed net afresh, while a third of the routed nets
       (85% at fanout 6 or more) have wiring on M4 and above. STATUS.BUSY's read net runs on M4
       and M5, so inverting it would change layers that [frozen] holds.
     - high
     - A changed net keeps its base wiring. Only the branch to a pin that leaves it is cut, and
       new pins join its wiring on M1 to M3. The stage checks that every M4 and higher shape of
       the base is still there before it writes the layout.
     - Trials of run 26: on BUSY the fix failed, because its pin on the read mux comes down
       from M4, and on COMPUTE_RESET it passed [frozen] with M4 and above held; tb/pending
       (metal_eco:via_stack)
   * - 65
     - Legalization in the spare stage put bit 1's tie-high cell one row above its tie-low cell,
       and bit 3's reader one row above its pair, so flipping them needs V2 and M3 too.
     - medium
     - The pair abuts its reader in the reader's row, and all three are fixed before the rest is
       legalized around them. The spare report checks that the three abut in one row.
     - Spare report on the layout of run 27
   * - 66
     - The method gave only setup remedies, while a one-gate path into a spare flop is marginal
       for hold at FF (clock to QN 26 to 31 ps, hold up to 11 ps, 8 ps of uncertainty). Spare
       flops hang on the ungated clock root, and a register that loads on an enable needs a hold
       mux, which took the cluster's only AO22.
     - medium
     - The plan gives hold remedies (spare inverter pairs or the BUFx4 as delay, a farther
       cluster for wire) and states where spare flops are clocked. Each cluster gets a second
       AO22. Both trials report hold at FF.
     - Trials revision_bit0 and status_invert (run 26)
   * - 67
     - dont_touch and fixed status live only in the database. The DEF writes spares as FIXED
       with no dont_touch, so an ECO that starts from the DEF or a netlist could resize or buffer
       spares and tie nets.
     - low
     - A functional ECO that runs repair or placement from a DEF or netlist sets dont_touch again
       from the insertion record and the revision names (the plan's step 6). The metal-only stage
       runs neither, and stops if any cell's master, place or orientation differs from the base.
     - flow/metal_eco.tcl's base-layer check; [frozen] base_layers of both trials (run 26)
   * - 68
     - The spare flops' clock power was priced at 2.2's average register, which includes idle
       registers. On the ungated root a DFFHQNx1 takes about 1.0 uW at 833 ps, so 136 flops take
       about 0.17 mW, not 0.11 mW.
     - low
     - The plan gives 0.17 mW. It still fits the 0.55 mW under the power goal.
     - power_mw of run 27 against 2.2's
   * - 69
     - The mix table gave 19 cells a cluster for a mix of 16, and "some 900 gates" stood for 744
       gates, 136 flops and 124 ties.
     - low
     - Corrected, with the second AO22 of row 66: 17 cells and 2.041 um2 a cluster.
     - Spare report's count by type (run 27)
   * - 70
     - Spare cells' faults cannot be tested and lower ATPG's coverage unless classed as tied.
       After a fix, a spare flop is a non-scan register and an unknown source in capture for its
       fan-out cone.
     - low
     - The integration notes give the spare instances to class as tied, and state that a fix with
       a spare flop needs new patterns that model it as non-scan.
     - doc/integration.rst, Release 2.3
   * - 71
     - The plan said M1 stays unchanged, while the ECO script let the router use M1. It said the
       other nets are held as fixed wiring, which the router moves. Its [frozen] keep list left
       out clock_tree, on which the use of a spare flop relies.
     - low
     - The plan states that other nets are held as special wiring and that the ECO's routing
       starts at M2, and keep gains clock_tree.
     - [frozen] of both trials (run 26)
   * - 72
     - Holds: All 1,004 spares and 8 revision cells of the first layout keep master, place and
       orientation from the insertion record to the final layout, with inputs on their own
       cluster's tie nets and outputs open, through every repair, the tree's small-net step, hold
       repair, recovery, fill and filler removal.
     - none
     - None needed
     - Spare report (run 25, run 27)
   * - 73
     - Holds: Every repair leaves the 124 dont_touch tie nets alone (RSZ-9918), and the SDC and
       Liberty set no limit that a tie net of 18 pins breaks.
     - none
     - None needed
     - Sign-off electrical check (run 27)
   * - 74
     - Holds: The worst distance from a register to a spare type is 20.68 um, and 15.52 um to an
       hclk spare flop. The cluster in the pin channel fits between the halos.
     - none
     - None needed
     - Spare report (run 25, run 27)
   * - 75
     - Holds: Spares take 121.92 um2 (1.45%) of a cell area of 8,490.71 um2, 8,368.8 um2 without
       them, and leak about 1.3 uW at TT.
     - none
     - None needed
     - Spare report and sign-off's cell area (run 25)
   * - 76
     - Holds: The chain checks count scan flops only, and the chains are stitched before the
       spares exist. ASAP7 has no antenna rules. Synthesis keeps all 8 revision cells, and ID
       reads 0xCB0F_0005.
     - none
     - None needed
     - Scan shift check; bench ID check; revision proof (make revision_equiv)
   * - 77
     - The change list tapped the last-beat AND3x1 at the south edge (127.9, 27.0 um) for a NAND2
       23 um away, whose output then ran 57 um up to spare_48. Run 27 gives the pk_tready path into
       detection_toggle +24.4 ps at SS. The extra wire and pin slow that AND3x1, so detection_toggle
       and the new toggle end under the +15 ps goal.
     - high
     - The last beat now only selects between the toggle's kept and flipped next values in an AOI22
       before D, both formed from early signals. It is taken beside spare_48 from the INVx2 that
       carries its complement, with one pin, and a spare INVx2 and NOR2 give both polarities.
       Detection_toggle ends at +18.4 ps and the new toggle at +32.5 ps at SS.
     - Trials of run 29 (-12.5, -12.8 and +10.6 ps on the way); sign-off of run 30
   * - 78
     - The change list did not route: the router reached every pin of a tapped net again over its
       kept wiring, which left markers in the crowded AHB rows (30 in the first trial, one on
       hresetn's tap at 12.46, 151.61 um in the reviewed one).
     - medium
     - A net that gains pins is held with its old pins, and a tap net routes the new pins to one
       point of it: an open end of its kept wiring, or the nearest old pin, or a pin that the
       change list names (hresetn, the phase_register decode and the toggle-clear enable). The
       route leaves no marker.
     - Route reports of run 29
   * - 79
     - hrdata[3]'s port buffer is reached from M4: net4682 runs on M4 from x 8.865 to 2.601 um at
       y 152.604 um. Moving the buffer's pin off the net left 6.26 um of M4, two V3 and two M3
       stubs serving no pin.
     - medium
     - The port buffer keeps net4682 and its M4 wire. The new AO22 drives the net at the open end
       that the cut leaves at the V3 over the old driver, and the read mux's AO222 moves to a new
       net into the AO22. The router's wiring check finds no dead end in the whole layout, and
       nothing changes from V3 up.
     - Wiring report and wiring faults of run 29; [frozen] of run 30
   * - 80
     - An inverter sits between the synchronizer's two stages, while the synchroniser scheme wants
       each stage but the last to feed only the next flop. The plan's hold reason for it does not
       apply, since the two flops are 1.6 um apart with 0.03 ps of skew.
     - medium
     - None needed for the check: sign-off's crossings check passes the chain, as it passes the
       base design's own synchronizers, which synthesis built with the same inverter. The inverter
       stays to keep stage 2 at the RTL's polarity. The plan gives that reason instead.
     - Sign-off crossings check (runs 29 and 30)
   * - 81
     - The interface note said that a read of DETECTIONS that counts a clipped packet is never
       followed by a read of STATUS with CLIPPED at 0. At the end of the fabric reset's round trip
       this fails: if clipped_sync takes the flip one hclk edge before fabric_ack_sync falls, the
       clipped edge is masked in its only cycle, while the detection edge, one flop later, is not.
     - medium
     - The interface note gives CLIPPED a window one hclk edge longer than DETECTIONS' (to the
       thirteenth edge), in which DETECTIONS may count a clipped packet that leaves CLIPPED at 0,
       and the order rule holds outside it. The bench's STATUS monitor takes that window.
     - Bench run 12 (random resets) and the fabric-reset cases of the clipped test
   * - 82
     - For ATPG the integration notes class every spare_* instance as tied. In release 2.4, 25 of
       them carry logic, one of them driving hrdata[3]'s port buffer, and the five flops are
       non-scan registers that make hrdata[3] unknown in any capture that decodes STATUS.
     - low
     - The integration notes' Release 2.4 section names the used spares, from the spare map of
       views/2.4, as logic, and the five flops as unknown sources in capture.
     - views/2.4/cobija_bf_spares.tsv; integration notes, Release 2.4
   * - 83
     - Holds: Every base net that the change list names is the signal that the plan reads, and the
       gates build the patched RTL's function: the set wins over a clear, bits 2 and 3 clear on
       their own, and the unused B pair of the AO22 stays tied.
     - none
     - None needed
     - Sign-off's equiv and rtl checks on the ECO's netlist (runs 29 and 30)
   * - 84
     - Holds: Outside the fabric reset, CLIPPED shows a packet from two hclk cycles before DETECTIONS
       counts it to the same cycle, with either synchronizer resolving first.
     - none
     - None needed
     - Bench's STATUS monitor, order rule (run 12, and every run on the final netlist in run 30)
   * - 85
     - Holds: The toggle's clear and the power-up state of the flops without reset are masked: the
       clear reaches the edge compare at most one hclk edge after fabric_ack_sync rises, and from
       the first edge that samples hresetn low the mask is 1, hresetn clears the sticky flop and
       the toggle's D is held at 0. The compute reset reaches the toggle only as it reaches
       DETECTIONS.
     - none
     - None needed
     - Bench runs 9, 10 and 12; gate-level runs from random and all-ones starts (run 30)
   * - 86
     - Holds: Hold at FF is met: the hclk spare flops see the clock within about 1 ps of one another,
       and the hresetn, hwdata[3] and stage-to-stage paths are no shorter than base paths that pass.
     - none
     - None needed
     - FF timing of run 29: worst new path +16.1 ps (hresetn into the sticky flop)
   * - 87
     - Holds: Both modes bound the new crossing by one compute period, hrdata[3] stays within its
       1 ns budget, and in shift mode the five non-scan flops feed no chain.
     - none
     - None needed
     - Func and shift timing of run 29 (crossing +597 ps at SS, hrdata[3] +514 ps)
   * - 88
     - A second compute reset that ends within about three hclk cycles after the first one's
       compute_reset_seen clears has its flag cleared by the old reset_ack. A configuration push
       launched between the two flags is dropped by the hclk side and still served, and its late
       acknowledge is taken for the next request's, so a TAPS read ends with OKAY and the previous
       read's data (943 ps with hclk at 2 ns, and 833 ps with hclk at 1.4 to 1.8 ns).
     - high
     - A compute reset that comes after the flag has fallen, while its acknowledge is still high, is
       held pending and raises the flag only once the acknowledge is low
       (eco/compute_flag_held.patch), from six spares. The scratch bench passes on the mended copy
       in 240 random runs at 833 and 943 ps with hclk at 1.25 to 2 ns, and fails 13 to 40 of 40 on
       the first build of 2.5. A first form of the mend set the pending reset whatever the flag,
       and so made a second round trip after every long compute reset, which bench runs 9 and 12
       caught.
     - Bench's double reset test and fault compute_flag_unheld (run 35)
   * - 89
     - The warm reset test anchors one clock phase, has no access or push in flight across the
       resets, no clipped packet and no pair of resets of one kind, and its compute-first trials
       pass on 2.3 and 2.4 too, so they give no evidence for the plan's claim on that order.
     - medium
     - The plan now says that the compute-first trials pass on 2.3 and 2.4 as well, and rests the
       claim on the argument. tb/pending lists the test's scope.
     - tb/pending open:bench:warm_reset_scope
   * - 90
     - The interface note gave ID and REVISION for releases 2.3 and 2.4 only.
     - low
     - The register table and the REVISION paragraph give 0xCB0F_0205 at revision 2 (release 2.5).
     - Interface note, Registers
   * - 91
     - The plan named the spare gates' inputs by their true sense, where the change list taps their
       complements (no access step, no acknowledge, no synchronized request).
     - low
     - The plan names the complements.
     - Plan, The reset handshakes by metal
   * - 92
     - The documents cited run 33's record before it was written, and the views changed during the
       review.
     - low
     - runs/33_fabric_ack_release_record.rst is committed with the views it describes.
     - Run 33
   * - 93
     - Holds: The reported case is mended. The warm reset test passes 43 of 43 on 2.5 at 833 and
       943 ps and fails six on 2.4. A scratch sweep of fabric resets of 1 to 3 cycles, compute
       resets of 3 to 12, offsets of -1 to 14 clk edges, six hclk phases, both periods and hclk at
       1.25 and 1.6 ns, with clipped packets, had no failure on 2.5 and 57 to 67 on 2.4.
     - none
     - None needed
     - Bench's warm reset test (run 33); reviewer's sweep
   * - 94
     - Holds: CLIPPED's clear arrives inside the mask under the same warm resets, in 2.4 and 2.5.
     - none
     - None needed
     - Reviewer's sweep with clipped packets
   * - 95
     - Holds: A fabric reset that cuts reset_ack leaves no stale request behind, and two fabric
       resets close together leave no stale fabric acknowledge.
     - none
     - None needed
     - Reviewer's random runs with traffic and 989 double fabric reset trials at seven settings
   * - 96
     - Holds: A fabric reset during a compute reset, and a compute reset during an access or push
       that a fabric reset then meets, leave the memories, the registers and the clk side's
       configuration as the interface note states, and ENABLE's clear by the synchronized fabric
       reset ends before the push after the fabric reset arrives.
     - none
     - None needed
     - Reviewer's random runs (offsets -20 to +30 clk, resets up to 40 and 49 cycles)
   * - 97
     - Holds: fabric_reset_ack has no reset, but it is recomputed on every clk edge, so a random
       power-up value lasts at most three clk cycles while both resets hold the toggles.
     - none
     - None needed
     - Reviewer's random starts; unknown outputs after reset on 2.5's final netlist (run 33)
   * - 98
     - Holds: In shift mode the functional D is unused. The change adds one load to a scan input net
       and leaves the AND5 without a load, whose faults ATPG can no longer detect.
     - none
     - None needed
     - Sign-off's shift timing (run 33); integration notes, Release 2.5
   * - 99
     - Row 95 was wrong. A second fabric reset sampled low while the first one's acknowledge is
       still seen on hclk has its flag ended by that acknowledge, and one packet then counts twice
       or an input error from before the second reset sets PACKET_ERROR (releases 2.3 to 2.5).
       A fabric reset that cuts reset_ack lets a compute reset in the next hclk cycle be ended by
       the restored acknowledge, and a TAPS or GRID access waiting across it gets OKAY.
     - high
     - Release 2.6 takes and gives neither acknowledge until hresetn has been sampled high at four
       edges in a row (eco/fabric_reset_settled.patch).
     - Bench's fabric double reset test (run 10) and cut acknowledge test (run 12); faults
       fabric_reset_unsettled and reset_ack_unsettled; run 37
   * - 100
     - ENABLE on clk is cleared at the fourth clk edge after the hclk edge that first samples hresetn
       low when the flag's first synchronizer sample falls in its resolution window and resolves to
       the old value. The interface note gave the third edge alone. Releases 2.1 to 2.6 behave the
       same.
     - low
     - No design change, since the detection that starts at the fourth edge still ends with the
       THRESHOLD it started with. The interface note (Resets) gives the third edge, or the fourth
       when the synchronizer's first sample resolves late, at most seven clk edges after hresetn
       falls. The plan (Two fabric resets by metal, Logic), row 42 and tb/README.rst say the same.
     - The documents alone. The bench does not model a late sample, so run 10's sweep holds the
       simulated block to the third edge.
   * - 101
     - Holds: Recomputed with a metastable first sample on each synchronizer, clock-to-q and setup,
       an old fabric acknowledge is last seen two hclk edges after a second reset's first low edge
       at 2 ns and at 1.6 ns, and fabric_reset_settled is first high at the fourth. The compute
       flag can fall after the reset, when a reset_ack already in the clk synchronizer clears it,
       and is still last seen at the third edge. Three bits suffice while the hclk period exceeds
       the clk period by about 0.06 ns.
     - none
     - None needed
     - Reviewer's count; scratch bench, 48 runs of 400 trials with the synchronizer model, no
       acknowledge taken that was sampled before the second reset
   * - 102
     - Holds: One to three fabric resets of 1 to 49 cycles, gaps of 0 to 10 cycles, compute resets
       at random and at reset_ack's edges, and register, CTRL, TAPS and GRID traffic keep
       DETECTIONS, PACKET_ERROR, CLIPPED, COMPUTE_RESET and the memory accesses within the
       interface note. The mask is last up at the eleventh edge after the last low edge.
     - none
     - None needed
     - Reviewer's scratch bench: 1,678,536 checks and 76,461 accesses pass on 2.6, 26,510 checks
       fail on 2.5
   * - 103
     - Holds: The history has no reset and follows hresetn alone, so no output is unknown after
       both resets at power-up.
     - none
     - None needed
     - Unknown outputs after reset on the ECO's final netlist (run 37)
   * - 104
     - Holds: The change list's logic before fabric_reset_seen and reset_ack matches the RTL, each
       history flop holds its bit with an inverter between QN and the next D, and the three flops
       sit on no scan chain.
     - none
     - None needed
     - Reviewer's trace of the final netlist; sign-off's equivalence (run 37)
