{
  "top": "elda_rtu",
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
    "rtl/elda_tile.sv",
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
    "rtl/elda_rtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elda_rtu_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/elda_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "elda_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/elda_rtu/config.mk",
    "sdc": [
      "constraints/elda_rtu.sdc"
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