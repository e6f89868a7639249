{
  "top": "chirp_acq",
  "files": [
    "rtl/acq_sync.v",
    "rtl/acq_reset_sync.v",
    "rtl/acq_clock_gate.v",
    "rtl/acq_sram_1p_512x32.v",
    "rtl/acq_sram_2p_256x32.v",
    "rtl/acq_sram_1p_512x64.v",
    "rtl/acq_sram_1p_256x32.v",
    "rtl/acq_sine_table.v",
    "rtl/acq_input.v",
    "rtl/acq_fft.v",
    "rtl/acq_combine.v",
    "rtl/acq_peak.v",
    "rtl/acq_pair.v",
    "rtl/acq_regs.v",
    "rtl/acq_seq.v",
    "rtl/chirp_acq.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.6956, "target_ns": 8.6956},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "chirp_acq_tb",
    "files": ["tb/chirp_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 18,
    "plusargs": [
      "+test=apb",
      "+test=threshold +then=stages",
      "+test=reset_random +seed=5",
      "+test=detect_sf8",
      "+test=wrap +then=rounding",
      "+test=detect_sf9 +then=ties",
      "+test=reset_clk",
      "+test=detect_sf7 +then=threshold",
      "+test=reset_apb",
      "+test=collide +then=crowd",
      "+test=backpressure +seed=3",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chirp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/chirp_acq.sdc"]},
  "goal": {"figure": "bench_spectrum_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
