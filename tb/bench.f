rtl/ahb_slave.v
rtl/bf_core.v
rtl/clk_gate.v
rtl/revision_ties.v
rtl/cobija_bf.v
rtl/det_ctrl.v
rtl/det_in.v
rtl/fft_seq.v
rtl/gather.v
rtl/interp.v
rtl/lane.v
rtl/peak_refine.v
rtl/peak_search.v
rtl/pk_out.v
rtl/reset_sync.v
rtl/sram_256x128.v
rtl/sram_256x64.v
rtl/srt_div.v
rtl/sync_2ff.v
rtl/tap_access.v
rtl/tap_seq.v
tb/models/fakeram_256x64.v
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/TIELOx1_ASAP7_75t_L.v
tb/models/TIEHIx1_ASAP7_75t_L.v
tb/ahb_master.sv
tb/cobija_bf_tb.sv
