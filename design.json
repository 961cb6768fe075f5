{
  "top": "cobija_bf",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clk_gate.v",
    "rtl/revision_ties.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x128.v",
    "rtl/reset_sync.v",
    "rtl/lane.v",
    "rtl/tap_seq.v",
    "rtl/gather.v",
    "rtl/interp.v",
    "rtl/fft_seq.v",
    "rtl/bf_core.v",
    "rtl/srt_div.v",
    "rtl/peak_search.v",
    "rtl/peak_refine.v",
    "rtl/pk_out.v",
    "rtl/det_in.v",
    "rtl/tap_access.v",
    "rtl/det_ctrl.v",
    "rtl/ahb_slave.v",
    "rtl/cobija_bf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cobija_bf_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/cobija_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +case_root=tests/cases/",
      "+test=stream +case=random +repeat=4 +stall_in=1 +stall_out=1 +case_root=tests/cases/",
      "+test=stream +case=saturation,targets +stall_out=1 +case_root=tests/cases/",
      "+test=stream +case=flat,plateau,halfbin,ties,wrap,threshold,hidden +sram_preload=tests/cases/hidden/preload.txt +case_root=tests/cases/",
      "+test=stream +case=workload +repeat=2 +stall_in=1 +stall_out=2 +case_root=tests/cases/",
      "+test=malformed +case=targets +case_root=tests/cases/",
      "+test=ahb +case=targets +sram_fill=random +sram_seed=21 +case_root=tests/cases/",
      "+test=control +case=workload +case_root=tests/cases/",
      "+test=compute_reset +case=workload,clipped +sram_fill=ones +case_root=tests/cases/",
      "+test=fabric_reset +case=workload +case_root=tests/cases/",
      "+test=soak +case=workload +repeat=3 +stall_in=1 +stall_out=1 +case_root=tests/cases/",
      "+test=reset_random,clipped +case=clipped,workload +seed=1 +case_root=tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cobija_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cobija_bf_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_detection_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}