{
  "top": "ats_lane",
  "files": [
    "rtl/ats_pkg.sv",
    "rtl/ats_kernel_pkg.sv",
    "rtl/ats_lane.sv",
    "rtl/ats_lane_adder_tree.sv",
    "rtl/ats_lane_bist.sv",
    "rtl/ats_lane_kernel_rom.sv",
    "rtl/ats_lane_levels.sv",
    "rtl/ats_lane_pass1.sv",
    "rtl/ats_lane_pass2.sv",
    "rtl/ats_lane_quant.sv",
    "rtl/ats_sram_rf64x64.sv",
    "rtl/ats_sync.sv",
    "rtl/ats_clock_gate.sv",
    "rtl/ats_clock_mux.sv",
    "rtl/ats_lockup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ats_tb",
    "files": [
      "rtl/ats_sram_rf32x46.sv",
      "rtl/ats_sram_sp256x128.sv",
      "rtl/ats_sram_sp256x32.sv",
      "rtl/ats_sram_sp32x46.sv",
      "rtl/ats_template.sv",
      "rtl/ats_template_cost.sv",
      "rtl/ats_template_inverse.sv",
      "rtl/ats_template_products.sv",
      "rtl/ats_template_rank.sv",
      "rtl/ats_template_store.sv",
      "rtl/ats_top.sv",
      "rtl/ats_top_bist.sv",
      "rtl/ats_top_decision.sv",
      "rtl/ats_top_input.sv",
      "rtl/ats_top_level_mux.sv",
      "rtl/ats_top_packer.sv",
      "rtl/ats_top_reg_back.sv",
      "rtl/ats_top_reg_front.sv",
      "rtl/ats_top_reset.sv",
      "rtl/ats_top_scheduler.sv",
      "tb/ats_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +gaps=0 +ec=full",
      "+test=mixed +gaps=1 +seed=1 +ec=random",
      "+test=backpressure +gaps=0 +ec=full",
      "+test=qp_lambda +gaps=1 +seed=2 +ec=half",
      "+test=reset +gaps=1 +seed=3 +ec=random",
      "+test=regreset +gaps=0 +ec=full",
      "+test=regmap +gaps=0 +ec=full",
      "+test=bist +gaps=1 +seed=4 +ec=full",
      "+test=bist_fault +gaps=0 +ec=full +stuck_macro=ats_tb.dut.u_input.g_pred[0].u_ram.u_macro +stuck_addr=30 +stuck_bit=7 +stuck_value=1",
      "+test=bist_fault_lane +gaps=0 +ec=full +stuck_macro=ats_tb.dut.u_lane3.g_ram[2].u_ram.u_ram +stuck_addr=50 +stuck_bit=9 +stuck_value=1",
      "+test=bist_fault_template +gaps=0 +ec=full +stuck_macro=ats_tb.dut.u_template.u_store.g_above[0].u_wide.u_ram +stuck_addr=250 +stuck_bit=70 +stuck_value=1",
      "+test=edges +gaps=1 +seed=5 +ec=random"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/ats_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ats_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dep16_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}