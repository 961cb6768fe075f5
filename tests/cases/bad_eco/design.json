{
  "top": "cobija_bf",
  "files": [
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/clk_gate.v",
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/sram_256x128.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/lane.v",
    "build/eco/src/rtl/tap_seq.v",
    "build/eco/src/rtl/gather.v",
    "build/eco/src/rtl/interp.v",
    "build/eco/src/rtl/fft_seq.v",
    "build/eco/src/rtl/bf_core.v",
    "build/eco/src/rtl/srt_div.v",
    "build/eco/src/rtl/peak_search.v",
    "build/eco/src/rtl/peak_refine.v",
    "build/eco/src/rtl/pk_out.v",
    "build/eco/src/rtl/det_in.v",
    "build/eco/src/rtl/tap_access.v",
    "build/eco/src/rtl/det_ctrl.v",
    "build/eco/src/rtl/ahb_slave.v",
    "build/eco/src/rtl/cobija_bf.v"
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
      "+test=soak +case=workload +repeat=3 +stall_in=1 +stall_out=1 +case_root=tests/cases/"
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
