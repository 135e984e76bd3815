{
  "top": "elda_tile",
  "files": [
    "rtl/elda_pkg.sv",
    "rtl/elda_tile_schedule.sv",
    "rtl/elda_clock_gate.sv",
    "rtl/elda_fma.sv",
    "rtl/elda_rcp_table.sv",
    "rtl/elda_rcp.sv",
    "rtl/elda_float_compare.sv",
    "rtl/elda_ray_registers.sv",
    "rtl/elda_operand_register.sv",
    "rtl/elda_test_datapath.sv",
    "rtl/elda_hit_record.sv",
    "rtl/elda_result_queue.sv",
    "rtl/elda_result_hop.sv",
    "rtl/elda_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "elda_rtu_tb",
    "files": [
      "rtl/elda_sync.sv",
      "rtl/elda_reset_sync.sv",
      "rtl/elda_handshake.sv",
      "rtl/elda_apb_regs.sv",
      "rtl/elda_cmd_queue.sv",
      "rtl/elda_ray_intake.sv",
      "rtl/elda_dispatch.sv",
      "rtl/elda_tri_buffer.sv",
      "rtl/elda_fill_path.sv",
      "rtl/elda_bcast_column.sv",
      "rtl/elda_sram_256x128.sv",
      "rtl/elda_sram_256x32.sv",
      "rtl/elda_hit_merge.sv",
      "rtl/elda_hit_queue.sv",
      "rtl/elda_rtu.sv",
      "tb/elda_rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=spacing",
      "+test=partial",
      "+test=backpressure",
      "+test=extremes",
      "+test=fill",
      "+test=specials",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=apb"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_row[0].g_col[0].u_tile"
  },
  "spec": "doc/plan.rst",
  "model": "model/elda_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/elda_tile/config.mk",
    "sdc": [
      "constraints/elda_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tests_per_cycle",
    "claimed": 1.4545
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}