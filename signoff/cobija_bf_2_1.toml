# RELEASE 2.1: release 2.0's routed layout with the fabric reset fix (eco/fabric_reset.patch) by an ECO,
# at the 1.2 GHz grade (clk at 833 ps in func).
include = ["signoff/cobija_bf_1200.limits.toml", "signoff/cobija_bf.power.toml"]
design = "eco/design.json"

# The synthesized netlist is that of the patched copy, and equivalence and the RTL check compare the
# final netlist with it.
[files]
synth = "build/eco/synth/cobija_bf.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
    "_051847_", "_051898_", "_052369_", "_055875_", "_060727_", "_061024_", "_061025_", "_061028_",
    "_061031_", "_061063_", "_061064_", "_061335_", "_065755_", "_066992_", "_070717_", "_070718_",
    "_070719_", "_070720_", "_070721_", "_070749_", "_070750_", "_070751_", "_070752_", "_070753_",
    "_070754_", "_070755_", "_070756_", "_070757_", "_070758_", "_070759_", "_070760_", "_070761_",
    "_070762_", "_070763_", "_070764_", "_070765_", "_070766_", "_070767_", "_070768_", "_074893_",
    "_074894_", "_074895_", "_074931_", "_074932_", "_074936_", "_074937_", "_074938_", "_074939_",
    "_074940_", "_074941_", "_074942_", "_074943_", "_074944_", "_074945_", "_074946_", "_074947_",
    "_074948_", "_074949_", "_074950_", "_074951_", "_078631_", "_078632_", "_078633_", "_078697_",
    "hold17702", "hold19096", "rebuffer365"
]
reason = "cells of the old next-state logic of the 23 changed registers, which drive nothing once each register's D input moves to its new cone; the registers keep their scan flops, places and clocks"

# The ECO's own targets. No start cell moves. It adds no more than the 105 cells of the new cones
# (build/eco/edits.txt) and the 3 buffers of the repair: one for the slew of the synchronized fabric
# reset, which now reaches det_ctrl and det_in, and two for setup, which take the new cones' loads
# off the two synchronized resets. It reroutes no more than the 285 nets that the import adds,
# rewires or removes (201 and 67) and the repair touches (17), plus a quarter of that for
# neighbours that the router moves to make way. A removed net counts as rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 108

[[goal]]
figure = "nets_rerouted"
max = 356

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
# The abstract stays release 1.1's. The timing views of both modes are rebuilt from the ECO's
# database.
[[rebuilt]]
committed = "views/1.1/cobija_bf.lef"
built = "build/eco/handoff/cobija_bf.lef"

[[rebuilt]]
committed = "views/2.1/cobija_bf_slow.lib"
built = "build/eco/handoff/cobija_bf_slow.lib"

[[rebuilt]]
committed = "views/2.1/cobija_bf_fast.lib"
built = "build/eco/handoff/cobija_bf_fast.lib"

[[rebuilt]]
committed = "views/2.1/cobija_bf_shift_slow.lib"
built = "build/eco/handoff/cobija_bf_shift_slow.lib"

[[rebuilt]]
committed = "views/2.1/cobija_bf_shift_fast.lib"
built = "build/eco/handoff/cobija_bf_shift_fast.lib"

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
# Hand-made mutants that the bench must catch. The RTL faults are planted in rtl/ and reach the
# patched copy by its rebuild. Both mask mutants of gather are tied to run 4, which saturates lanes
# 2 to 4 of group 38 by the preload of case hidden; other runs catch them only through whatever a
# simulator makes of a disabled memory's read data. The two faults of the fix take a part of it
# back, as in release 2.0's RTL, and must fail the runs that found the misses.
[[fault]]
patch = "tests/cases/faults/gather_mask_dropped.patch"
build = "make eco_src"
fails = "bench:run/test=stream,case=flat,plateau,halfbin,ties,wrap,threshold,hidden,sram_preload=preload.txt,case_root="

[[fault]]
patch = "tests/cases/faults/gather_mask_moved.patch"
build = "make eco_src"
fails = "bench:run/test=stream,case=flat,plateau,halfbin,ties,wrap,threshold,hidden,sram_preload=preload.txt,case_root="

[[fault]]
patch = "tests/cases/faults/fix_toggle_compute_reset.patch"
build = "make eco_src"
fails = "bench:run/test=compute_reset,case=workload,clipped,sram_fill=ones,case_root="

[[fault]]
patch = "tests/cases/faults/fix_enable_kept.patch"
build = "make eco_src"
fails = "bench:run/test=fabric_reset,case=workload,case_root="

[[fault]]
name = "pk_out_sticky_clipped"
patch = "tests/cases/faults/pk_out_sticky_clipped.patch"
command = "bash tb/unit/run_b.sh"
says = "MISS: peak_tb"
