# RELEASE 2.6: release 2.5 with the fabric reset's settling time and revision 3 (ID 0xCB0F_0305), made in
# metal alone from spares by flow/metal_eco/fabric_reset_settled.tcl on release 2.5's routed layout, at
# the 1.2 GHz grade (clk at 833 ps).
include = ["signoff/cobija_bf_1200.limits.toml", "signoff/cobija_bf.power.toml"]
design = "build/eco26/design.json"

# The design file names the patched copy of rtl/ and tb/ (eco/) and adds the warm, double, fabric double reset and cut acknowledge tests, and the
# synthesized netlist is that copy's, so equivalence and the RTL check prove the ECO's netlist against
# the changed function.
[files]
synth = "build/eco26/synth/cobija_bf.v"
def = "build/metal_eco/fabric_reset_settled/final.def"
gds = "build/metal_eco/fabric_reset_settled/final.gds"

# METAL-ONLY CHANGE
# Every cell keeps its master and place, the pins, outline and clock tree stay, and nothing changes
# from V3 up. Only M1 to M3 with V1 and V2 may differ from release 2.5's final layout.
[frozen]
start = "build/metal_eco/fabric_ack_kept/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.6 is a metal-only change on release 2.5's layout, whose base layers are release 2.3's, routed on M1 to M3"

# TARGETS OF THE CHANGE
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 2.3's cell area as measured, 582,201 sites.
[[goal]]
figure = "cell_area_um2"
max = 8488.491

[[goal]]
figure = "power_mw"
max = 45.0

[[goal]]
figure = "ir_drop_pct"
max = 1.764

[[goal]]
figure = "bench_detection_cycles"
min = 1648
max = 1648

# Release 2.3's die, the fixed L of 179.496 x 188.460 um less the notch.
[[goal]]
figure = "die_area_um2"
min = 33827.8
max = 33828.0

# Eight SRAMs: six of 256 x 64 and two of 256 x 128.
[[goal]]
figure = "macro_area_um2"
min = 7022.4
max = 7022.4

[[mode]]
name = "func"
sdc = ["constraints/cobija_bf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cobija_bf_shift.sdc"]

# The project's memory models behave as the kit's (plain write, unknown read data while ce_in is low)
# and also take the stated power-up starts and preload of the bench (tb/README.rst).
[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.v"

# RELEASE VIEWS
# The abstract stays release 1.1's. The timing views of both modes are rebuilt from the ECO's layout.
[[rebuilt]]
committed = "views/1.1/cobija_bf.lef"
built = "build/eco26/handoff/cobija_bf.lef"

[[rebuilt]]
committed = "views/2.6/cobija_bf.lef"
built = "build/eco26/handoff/cobija_bf.lef"

[[rebuilt]]
committed = "views/2.6/cobija_bf_slow.lib"
built = "build/eco26/handoff/cobija_bf_slow.lib"

[[rebuilt]]
committed = "views/2.6/cobija_bf_fast.lib"
built = "build/eco26/handoff/cobija_bf_fast.lib"

[[rebuilt]]
committed = "views/2.6/cobija_bf_shift_slow.lib"
built = "build/eco26/handoff/cobija_bf_shift_slow.lib"

[[rebuilt]]
committed = "views/2.6/cobija_bf_shift_fast.lib"
built = "build/eco26/handoff/cobija_bf_shift_fast.lib"

# The spare map: the spare stage's record with the spares that releases 2.4 to 2.6 use marked.
[[rebuilt]]
committed = "views/2.6/cobija_bf_spares.tsv"
built = "build/eco26/handoff/cobija_bf_spares.tsv"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"

[[allow]]
what = "constant_output"
names = ["pk_tdata[22]", "pk_tdata[23]", "pk_tdata[28]", "pk_tdata[29]", "pk_tdata[30]", "pk_tdata[31]", "pk_tdata[50]", "pk_tdata[51]", "pk_tdata[52]", "pk_tdata[53]", "pk_tdata[54]", "pk_tdata[55]", "pk_tdata[58]", "pk_tdata[59]", "pk_tdata[60]", "pk_tdata[61]", "pk_tdata[62]", "pk_tdata[63]"]
reason = "reserved fields of the peak beat, zero by the interface note; pk_tdata[57] carries CLIPPED"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "AHB-Lite burst and protection attributes carry nothing this slave uses, and htrans[0] only tells SEQ from NONSEQ, which it treats alike"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.rst_n_sampled"]
modes = ["func"]
reason = "rst_n is sampled on clk by two plain flops in both directions; their output is the compute reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_tap_access.acknowledge", "u_tap_access.compute_reset_seen", "u_ahb_slave.reset_ack", "u_ahb_slave.fabric_reset_seen", "u_tap_access.fabric_reset_ack", "u_det_ctrl.busy", "u_det_ctrl.detection_toggle", "u_det_in.error_toggle"]
reason = "levels of the four-phase request channel and of the two reset handshakes, the BUSY level and the detection and packet-error toggles, each through sync_2ff"

# The clipped-packet toggle is spare_48_dffhqnx1_1, whose output net the change list names.
[[crossing]]
scheme = "synchroniser"
from = ["clipped_toggle_n"]
reason = "the clipped-packet toggle of release 2.4, through two BUFx4 and an inverter into two spare flops on hclk with an inverter between them"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_kind", "u_ahb_slave.request_memory", "u_ahb_slave.request_word", "u_ahb_slave.request_half", "u_ahb_slave.request_data"]
reason = "held request fields, never reset and stable from before the request rises until the acknowledge is seen; the clk side reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_tap_access.read_data", "u_tap_access.response_error"]
reason = "held response, written before the acknowledge rises and stable until the next request; the hclk side reads it only on the synchronized acknowledge"

# FAULTS
# Release 2.3's faults patch rtl/, and make copies it and applies the changes again. Release 2.3's
# revision fault has no counterpart here. The faults of releases 2.4 to 2.6 take a part of a change
# back in the copy, and must fail the runs named.
[[fault]]
patch = "tests/cases/faults/gather_mask_dropped.patch"
build = "make eco26_src"
fails = "bench:run/test=stream,case=flat,plateau,halfbin,ties,wrap,threshold,hidden,sram_preload=preload.txt,case_root="

[[fault]]
patch = "tests/cases/faults/gather_mask_moved.patch"
build = "make eco26_src"
fails = "bench:run/test=stream,case=flat,plateau,halfbin,ties,wrap,threshold,hidden,sram_preload=preload.txt,case_root="

[[fault]]
patch = "tests/cases/faults/fix_toggle_compute_reset.patch"
build = "make eco26_src"
fails = "bench:run/test=compute_reset,case=workload,clipped,sram_fill=ones,case_root="

[[fault]]
patch = "tests/cases/faults/fix_enable_kept.patch"
build = "make eco26_src"
fails = "bench:run/test=fabric_reset,warm_reset,fabric_double_reset,case=workload,watchdog_us=1000,case_root="

[[fault]]
name = "pk_out_sticky_clipped"
patch = "tests/cases/faults/pk_out_sticky_clipped.patch"
command = "bash tb/unit/run_b.sh"
says = "MISS: peak_tb"

# A memory gate left open changes only power, so the top's checks must show it, and a gate that
# stops reads must fail the workload.
[[fault]]
patch = "tests/cases/faults/memory_gate_open.patch"
build = "make eco26_src"
fails = "bench:run/test=workload,case=workload,case_root="

[[fault]]
patch = "tests/cases/faults/memory_gate_reads_stopped.patch"
build = "make eco26_src"
fails = "bench:run/test=workload,case=workload,case_root="

# An owner mux that follows its owner a cycle late loses a request, which the stopped memory's held
# word would otherwise hide.
[[fault]]
patch = "tests/cases/faults/tap_access_late.patch"
build = "make eco26_src"
fails = "bench:run/test=workload,case=workload,case_root="

# An extra read of channel buffer 1 while half 0 is written changes only power. The bench's count of
# each memory's accesses by detection must fail the workload.
[[fault]]
patch = "tests/cases/faults/chbuf1_read_half0_write.patch"
build = "make eco26_src"
fails = "bench:run/test=workload,case=workload,case_root="

# Release 2.4's change taken back in the copy: the set term dropped, the write-1 clear dropped. The
# compute reset run clears CLIPPED before each reset that hits a clipped detection and checks that the
# reset keeps it, so it needs both terms.
[[fault]]
patch = "tests/cases/faults/clipped_set_dropped_2_6.patch"
fails = "bench:run/test=compute_reset,case=workload,clipped,sram_fill=ones,case_root="

[[fault]]
patch = "tests/cases/faults/clipped_clear_dropped_2_6.patch"
fails = "bench:run/test=compute_reset,case=workload,clipped,sram_fill=ones,case_root="

# Release 2.5's change taken back: the compute reset clears the fabric reset's acknowledge again, which
# the warm reset test in the fabric reset run must catch, and the compute reset flag raised at once
# whatever the acknowledge, which the double reset test in the control run must catch.
[[fault]]
patch = "tests/cases/faults/fabric_ack_cut_2_6.patch"
fails = "bench:run/test=fabric_reset,warm_reset,fabric_double_reset,case=workload,watchdog_us=1000,case_root="

[[fault]]
patch = "tests/cases/faults/compute_flag_unheld_2_6.patch"
fails = "bench:run/test=control,double_reset,case=workload,hclk_period_ns=1.6,watchdog_us=900,case_root="

# This release's change taken back: the fabric side takes its acknowledge at once after a fabric
# reset, which the fabric double reset test must catch; reset_ack given again at once after a fabric
# reset, which the cut acknowledge test after the random resets must catch; and revision 2 again,
# which every run's read of ID must catch.
[[fault]]
patch = "tests/cases/faults/fabric_reset_unsettled.patch"
fails = "bench:run/test=fabric_reset,warm_reset,fabric_double_reset,case=workload,watchdog_us=1000,case_root="

[[fault]]
patch = "tests/cases/faults/reset_ack_unsettled.patch"
fails = "bench:run/test=reset_random,clipped,cut_acknowledge,case=clipped,workload,seed=1,watchdog_us=500,case_root="

[[fault]]
patch = "tests/cases/faults/fabric_reset_revision2.patch"
fails = "bench:run/test=workload,case=workload,case_root="
