# RELEASE 2.0: the 1.2 GHz grade (clk at 833 ps in func), with release 1.1's function.
include = ["signoff/cobija_bf_1200.limits.toml", "signoff/cobija_bf.power.toml"]
design = "design.json"

[files]
synth = "build/synth/cobija_bf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
# The abstract is release 1.1's, so that chip integration takes the grade as a drop-in.
[[rebuilt]]
committed = "views/1.1/cobija_bf.lef"
built = "build/handoff/cobija_bf.lef"

[[rebuilt]]
committed = "views/2.0/cobija_bf_slow.lib"
built = "build/handoff/cobija_bf_slow.lib"

[[rebuilt]]
committed = "views/2.0/cobija_bf_fast.lib"
built = "build/handoff/cobija_bf_fast.lib"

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
# saturates lanes 2 to 4 of group 38 by the preload of case hidden; other runs catch them only
# through whatever a simulator makes of a disabled memory's read data.
[[fault]]
patch = "tests/cases/faults/gather_mask_dropped.patch"
fails = "bench:run/test=stream,case=flat,plateau,halfbin,ties,wrap,threshold,hidden,sram_preload=preload.txt,case_root="

[[fault]]
patch = "tests/cases/faults/gather_mask_moved.patch"
fails = "bench:run/test=stream,case=flat,plateau,halfbin,ties,wrap,threshold,hidden,sram_preload=preload.txt,case_root="

[[fault]]
name = "pk_out_sticky_clipped"
patch = "tests/cases/faults/pk_out_sticky_clipped.patch"
command = "bash tb/unit/run_b.sh"
says = "MISS: peak_tb"
