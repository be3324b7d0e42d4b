{
  "top": "uora_top",
  "files": [
    "rtl/uora_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/ant_dot2.sv",
    "rtl/ant_product.sv",
    "rtl/ant_square2.sv",
    "rtl/ant_ltf_rom.sv",
    "rtl/ant_sincos_rom.sv",
    "rtl/ant_stf.sv",
    "rtl/ant_capture.sv",
    "rtl/ant_pass.sv",
    "rtl/ant_sum.sv",
    "rtl/ant_ctrl.sv",
    "rtl/uora_ant.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/top_cordic_stage.sv",
    "rtl/top_cordic.sv",
    "rtl/top_ru_table.sv",
    "rtl/top_feed.sv",
    "rtl/top_regs.sv",
    "rtl/top_cross.sv",
    "rtl/top_ring.sv",
    "rtl/top_desc.sv",
    "rtl/top_seq.sv",
    "rtl/top_column.sv",
    "rtl/top_combine.sv",
    "rtl/top_angle.sv",
    "rtl/top_correct.sv",
    "rtl/top_class.sv",
    "rtl/top_report.sv",
    "rtl/uora_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "uora_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=units",
      "+test=wide",
      "+test=errors",
      "+test=config",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_sweep",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=both_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/uora_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "uora_ant"],
  "platform": "asap7",
  "flow": {"config": "flow/uora_top/setup.tcl", "sdc": ["constraints/uora_top.func.sdc"]},
  "goal": {"figure": "bench_detect_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
