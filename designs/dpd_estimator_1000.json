{
  "top": "dpd_estimator",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/engine_clock_gate.sv",
    "rtl/sram_clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/dpd_regfile.sv",
    "rtl/dpd_revision.sv",
    "rtl/dpd_ingest.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_qform.sv",
    "rtl/dpd_reciprocal.sv",
    "rtl/dpd_readout.sv",
    "rtl/dpd_p_wide.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tb_dpd_estimator",
    "files": ["tb/tb_dpd_estimator.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=queue_full",
      "+test=malformed",
      "+test=reset +verilator+rand+reset+2",
      "+test=config",
      "+test=enables",
      "+test=read_behind",
      "+test=backpressure",
      "+test=group_ends",
      "+test=muted",
      "+test=saturation",
      "+test=enable_later",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x256", "fakeram7_128x64"],
  "defines": {"DPD_WIDE_BANKS": 1, "DPD_GRADE_1000": 1, "DPD_ENGINE_GATE": 1},
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/dpd_estimator_1000_flow.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
