{
  "top": "acq",
  "files": [
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_512x32.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_sine_rom.sv",
    "rtl/acq_phasor.sv",
    "rtl/acq_complex_multiplier.sv",
    "rtl/acq_nco.sv",
    "rtl/acq_fft_butterfly.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_specmul.sv",
    "rtl/acq_combiner.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_engine.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_tracker.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_apb.sv",
    "rtl/acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "apb_pclk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low"}],
  "bench": {
    "top": "acq_tb",
    "files": ["tb/acq_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=case +case=hypotheses",
      "+test=case +case=peaks_straddle,carries",
      "+test=case +case=peak_rule",
      "+test=case +case=saturation",
      "+test=window",
      "+test=apb_errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=peaks",
      "+test=resets +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/acq_func.sdc"]},
  "goal": {"figure": "bench_hypothesis_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
