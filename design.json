{
  "top": "voq_slice",
  "files": [
    "rtl/voq_pkg.sv",
    "rtl/voq_sync.sv",
    "rtl/voq_clock_gate.sv",
    "rtl/voq_sram_64x256.sv",
    "rtl/voq_sram_128x64_2p.sv",
    "rtl/voq_hash.sv",
    "rtl/voq_bank_state.sv",
    "rtl/voq_retry.sv",
    "rtl/voq_issue.sv",
    "rtl/voq_ingress.sv",
    "rtl/voq_request.sv",
    "rtl/voq_ctl_port.sv",
    "rtl/voq_window.sv",
    "rtl/voq_counters.sv",
    "rtl/voq_cfg_sync.sv",
    "rtl/voq_cnt_sync.sv",
    "rtl/voq_regs.sv",
    "rtl/voq_ahb.sv",
    "rtl/voq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voq_slice_tb",
    "files": [
      "sim/fakeram7_64x256.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/voq_ref_model.sv",
      "tb/voq_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=retry_full +seed=3",
      "+test=window_full +seed=4",
      "+test=credits +seed=5",
      "+test=refresh_all +seed=6",
      "+test=wrap +seed=7",
      "+test=trc63 +seed=8",
      "+test=core_reset +seed=9",
      "+test=fab_reset +seed=10",
      "+test=overlap_reset +seed=11",
      "+test=registers +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/voq_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/voq_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of a Continuous Storage System Based on FPGA (master's thesis), abstract",
      "Design and VLSI Implementation of a General Memory Controller (master's thesis), section 2.1 AHB bus protocol"
    ]
  }
}
