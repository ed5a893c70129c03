{
  "top": "dpi_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/revision_bit.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/mbist_collar.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/mbist_ctrl.sv",
    "rtl/slice/lane_group.sv",
    "rtl/slice/priority_encoder.sv",
    "rtl/slice/slice_centre.sv",
    "rtl/slice/dpi_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dpi_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/top/stream_input.sv",
      "rtl/top/spine_request.sv",
      "rtl/top/context_pipeline.sv",
      "rtl/top/result_merge.sv",
      "rtl/top/result_fifo.sv",
      "rtl/top/event_counters.sv",
      "rtl/top/core_control.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/tap_controller.sv",
      "rtl/top/dpi_top.sv",
      "model/dpi_model_pkg.sv",
      "tb/dpi_tb_if.sv",
      "tb/dpi_tb_pkg.sv",
      "tb/dpi_test_pkg.sv",
      "tb/dpi_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=eviction",
      "+test=framing",
      "+test=flush",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets",
      "+test=mbist +mbist_faults",
      "+test=tap +sram_fold",
      "+test=ahb",
      "+test=rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": ["model/dpi_model_pkg.sv"],
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpi_slice/settings.tcl",
    "sdc": ["constraints/dpi_slice/func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
