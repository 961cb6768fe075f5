include = ["signoff/cobija_bf.limits.toml", "signoff/cobija_bf.power.toml"]
design = "eco/design.json"

# RELEASE 1.1
# The ECO on release 1.0's routed layout that adds CLIPPED (pk_tdata[57]). The synthesized netlist is
# that of the patched copy, and equivalence and the RTL check compare the final netlist with it.
[files]
synth = "build/eco/synth/cobija_bf.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_bf_core.u_gather.clipped$_DFFE_PP_", "u_det_ctrl.pk_load_clipped$_DFFE_PP_", "u_pk_out.packet_clipped$_DFFE_PP_"]
reason = "the three CLIPPED registers are new sinks of the clock tree, each on the leaf net of the nearest register on the ungated clock; the patch removes no cell"

# The ECO's own targets. No start cell moves. The patch adds no more than the 300 cells of the
# fan-in cones that its synthesis gives (build/eco/edits.txt). It reroutes no more than the 593
# nets that the import changes (the cones' 300 new nets and the 293 start nets that gain or lose
# a pin), plus a quarter of that for neighbours that the router moves to make way.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 741

[[mode]]
name = "func"
sdc = ["constraints/cobija_bf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cobija_bf_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# RELEASE VIEWS
[[rebuilt]]
committed = "views/1.1/cobija_bf.lef"
built = "build/eco/handoff/cobija_bf.lef"

[[rebuilt]]
committed = "views/1.1/cobija_bf_slow.lib"
built = "build/eco/handoff/cobija_bf_slow.lib"

[[rebuilt]]
committed = "views/1.1/cobija_bf_fast.lib"
built = "build/eco/handoff/cobija_bf_fast.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"

[[allow]]
what = "constant_output"
names = ["pk_tdata[22]", "pk_tdata[23]", "pk_tdata[28]", "pk_tdata[29]", "pk_tdata[30]", "pk_tdata[31]", "pk_tdata[50]", "pk_tdata[51]", "pk_tdata[52]", "pk_tdata[53]", "pk_tdata[54]", "pk_tdata[55]", "pk_tdata[58]", "pk_tdata[59]", "pk_tdata[60]", "pk_tdata[61]", "pk_tdata[62]", "pk_tdata[63]"]
reason = "reserved fields of the peak beat, zero by the interface note; pk_tdata[57] carries CLIPPED from release 1.1"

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
