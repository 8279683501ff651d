{
  "top": "kutno_uwd",
  "files": [
    "rtl/uwd_pkg.sv",
    "rtl/uwd_reset_sync.sv",
    "rtl/uwd_clock_gate.sv",
    "rtl/uwd_sram_512x32.sv",
    "rtl/uwd_sram_256x32.sv",
    "rtl/uwd_hsiao_enc.sv",
    "rtl/uwd_hsiao_dec.sv",
    "rtl/uwd_cordic.sv",
    "rtl/uwd_intake.sv",
    "rtl/uwd_diff_product.sv",
    "rtl/uwd_delay_line.sv",
    "rtl/uwd_correlator.sv",
    "rtl/uwd_threshold.sv",
    "rtl/uwd_plan_gate.sv",
    "rtl/uwd_estimator.sv",
    "rtl/uwd_output_queue.sv",
    "rtl/uwd_axil_regs.sv",
    "rtl/kutno_uwd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "axi_clk", "period_ns": 25, "target_ns": 25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kutno_uwd_tb",
    "files": ["tb/models/*.v", "tb/kutno_uwd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 7,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=offsets +seed=2",
      "+test=quiet",
      "+test=schedule",
      "+test=history",
      "+test=sequence +seed=3",
      "+test=overrun +seed=4",
      "+test=events +seed=5",
      "+test=commit",
      "+test=ecc",
      "+test=axi_reset",
      "+test=reset_first"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/uwd_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kutno_uwd_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
