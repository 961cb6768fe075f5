# RELEASE 2.3: release 2.2's function at the 1.2 GHz grade (clk at 833 ps in func), with a revision field
# in ID from tie cells, and a new layout with spare clusters in the outline, pins and abstract of release 1.1.
include = ["signoff/cobija_bf_1200.limits.toml", "signoff/cobija_bf.power.toml"]
design = "design.json"

[files]
synth = "build/synth/cobija_bf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# TARGETS OF THE BASE LAYOUT
# The recovery stage keeps a guard band, so setup and hold must end above the grade's bars.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "power_mw"
max = 45.0

# Release 2.2's 8,409 um2 plus 1%, and the spares at 2.5% at most. The spare report holds the cell
# area less the spares to 8,494 um2.
[[goal]]
figure = "cell_area_um2"
max = 8704.0

# Release 2.1's static drop was 1.7649%.
[[goal]]
figure = "ir_drop_pct"
max = 1.764

[[goal]]
figure = "bench_detection_cycles"
min = 1648
max = 1648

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
# The abstract stays release 1.1's. The timing views of both modes are rebuilt from the layout.
[[rebuilt]]
committed = "views/1.1/cobija_bf.lef"
built = "build/handoff/cobija_bf.lef"

[[rebuilt]]
committed = "views/2.3/cobija_bf.lef"
built = "build/handoff/cobija_bf.lef"

[[rebuilt]]
committed = "views/2.3/cobija_bf_slow.lib"
built = "build/handoff/cobija_bf_slow.lib"

[[rebuilt]]
committed = "views/2.3/cobija_bf_fast.lib"
built = "build/handoff/cobija_bf_fast.lib"

[[rebuilt]]
committed = "views/2.3/cobija_bf_shift_slow.lib"
built = "build/handoff/cobija_bf_shift_slow.lib"

[[rebuilt]]
committed = "views/2.3/cobija_bf_shift_fast.lib"
built = "build/handoff/cobija_bf_shift_fast.lib"

# The spare map, the spare stage's record of every spare and revision cell.
[[rebuilt]]
committed = "views/2.3/cobija_bf_spares.tsv"
built = "build/flow/spares.tsv"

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

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_kind", "u_ahb_slave.request_memory", "u_ahb_slave.request_word", "u_ahb_slave.request_half", "u_ahb_slave.request_data"]
reason = "held request fields, never reset and stable from before the request rises until the acknowledge is seen; the clk side reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_tap_access.read_data", "u_tap_access.response_error"]
reason = "held response, written before the acknowledge rises and stable until the next request; the hclk side reads it only on the synchronized acknowledge"

# FAULTS
# Hand-made mutants that the bench must catch. Both mask mutants of gather are tied to run 4, which
# saturates lanes 2 to 4 of group 38 through the last words that case hidden leaves in tap memories
# 2 and 3. The two faults of the fabric reset fix take a part of it back, as in release 2.0's RTL,
# and must fail the runs that found the misses.
[[fault]]
patch = "tests/cases/faults/gather_mask_dropped.patch"
fails = "bench:run/test=stream,case=flat,plateau,halfbin,ties,wrap,threshold,hidden,sram_preload=preload.txt,case_root="

[[fault]]
patch = "tests/cases/faults/gather_mask_moved.patch"
fails = "bench:run/test=stream,case=flat,plateau,halfbin,ties,wrap,threshold,hidden,sram_preload=preload.txt,case_root="

[[fault]]
patch = "tests/cases/faults/fix_toggle_compute_reset.patch"
fails = "bench:run/test=compute_reset,case=workload,clipped,sram_fill=ones,case_root="

[[fault]]
patch = "tests/cases/faults/fix_enable_kept.patch"
fails = "bench:run/test=fabric_reset,case=workload,case_root="

[[fault]]
name = "pk_out_sticky_clipped"
patch = "tests/cases/faults/pk_out_sticky_clipped.patch"
command = "bash tb/unit/run_b.sh"
says = "MISS: peak_tb"

# A memory gate left open changes only power, so the top's checks must show it, and a gate that
# stops reads must fail the workload.
[[fault]]
patch = "tests/cases/faults/memory_gate_open.patch"
fails = "bench:run/test=workload,case=workload,case_root="

[[fault]]
patch = "tests/cases/faults/memory_gate_reads_stopped.patch"
fails = "bench:run/test=workload,case=workload,case_root="

# An owner mux that follows its owner a cycle late loses a request, which the stopped memory's held
# word would otherwise hide.
[[fault]]
patch = "tests/cases/faults/tap_access_late.patch"
fails = "bench:run/test=workload,case=workload,case_root="

# An extra read of channel buffer 1 while half 0 is written changes only power. The bench's count of
# each memory's accesses by detection must fail the workload.
[[fault]]
patch = "tests/cases/faults/chbuf1_read_half0_write.patch"
fails = "bench:run/test=workload,case=workload,case_root="

# Revision 1 by a metal change of bit 0 must fail the bench's exact check of ID.
[[fault]]
patch = "tests/cases/faults/revision_bit0.patch"
fails = "bench:run/test=workload,case=workload,case_root="
