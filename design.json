{
  "top": "nprach",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/sram_256x128.v",
    "rtl/fh_stage.v",
    "rtl/apb_regs.v",
    "rtl/tone_ingress.v",
    "rtl/hop_pattern.v",
    "rtl/prefix_adder.v",
    "rtl/hop_buffer.v",
    "rtl/loader.v",
    "rtl/regfile.v",
    "rtl/butterfly_lane.v",
    "rtl/fft_sequencer.v",
    "rtl/detector.v",
    "rtl/arbiter.v",
    "rtl/report_egress.v",
    "rtl/nprach.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nprach_tb",
    "files": [
      "tb/nprach_reference.sv",
      "tb/nprach_bench.sv",
      "tb/nprach_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=all_disabled,back_to_back,commit_mid_window,core_reset,delays,enable_mid_transmission,enable_mid_window,flush_stalled,full_arbiter_one,full_arbiter_six,metric_clamp,missed_window,reset_mid_window,saturate,workload",
      "+test=registers +pclk_ns=10.7",
      "+test=windows +seed=2",
      "+test=backpressure +seed=3",
      "+test=core_reset +seed=4",
      "+test=apb_reset +seed=5 +pclk_ns=13.1",
      "+test=crossings +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8 +pclk_ns=10.3 +pclk_phase_ns=7.771"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nprach_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
