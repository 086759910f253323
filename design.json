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
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "nprach_tb",
    "files": ["tb/nprach_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/*"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/nprach_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_candidate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
