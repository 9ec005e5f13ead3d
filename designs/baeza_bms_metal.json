{
  "top": "baeza_bms",
  "files": [
    "rtl/bms_clock_gate.sv",
    "rtl/bms_reset_sync.sv",
    "rtl/bms_sram_64x256.sv",
    "rtl/bms_footprint.sv",
    "rtl/bms_gather.sv",
    "rtl/bms_diff_lane.sv",
    "rtl/bms_adder_tree.sv",
    "rtl/bms_accumulator.sv",
    "rtl/bms_fill_capture.sv",
    "rtl/bms_cmd_queue.sv",
    "rtl/bms_fill_request_port.sv",
    "rtl/bms_fill_seq.sv",
    "rtl/bms_compare_ctrl.sv",
    "rtl/bms_result.sv",
    "rtl/bms_counters.sv",
    "rtl/bms_metal_revision.sv",
    "rtl/bms_axi_regs.sv",
    "rtl/baeza_bms.sv"
  ],
  "inc": [],
  "defines": {"BMS_METAL_REVISION": 1},
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "aclk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "baeza_bms_tb",
    "files": ["tb/bms_tb_pkg.sv", "tb/baeza_bms_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=corners",
      "+test=cases",
      "+test=surfaces",
      "+test=errors",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bms_model.c",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
