{
  "top": "ewu_tile",
  "files": [
    "rtl/ewu_pkg.sv",
    "rtl/ewu_clock_gate.sv",
    "rtl/ewu_mul_add.sv",
    "rtl/ewu_mul_booth.sv",
    "rtl/ewu_mul_tree.sv",
    "rtl/ewu_sincos_table.sv",
    "rtl/ewu_tile.sv",
    "rtl/ewu_tile_coefficients.sv",
    "rtl/ewu_tile_phase.sv",
    "rtl/ewu_tile_pipeline.sv",
    "rtl/ewu_tile_radius.sv",
    "rtl/ewu_tile_slots.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ewu_tb",
    "files": [
      "rtl/ewu.sv",
      "rtl/ewu_adder_tree.sv",
      "rtl/ewu_ahb_slave.sv",
      "rtl/ewu_control.sv",
      "rtl/ewu_crossing.sv",
      "rtl/ewu_feeder.sv",
      "rtl/ewu_force_drain.sv",
      "rtl/ewu_gated_register.sv",
      "rtl/ewu_job_controller.sv",
      "rtl/ewu_particle_port.sv",
      "rtl/ewu_particle_ram.sv",
      "rtl/ewu_regs.sv",
      "rtl/ewu_result_queue.sv",
      "rtl/ewu_sf_drain.sv",
      "rtl/ewu_spine_register.sv",
      "rtl/ewu_sum_ram.sv",
      "rtl/ewu_sync.sv",
      "rtl/ewu_wave_sums.sv",
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "tb/ewu_tb_ahb.sv",
      "tb/ewu_tb_sink.sv",
      "tb/ewu_tb_source.sv",
      "tb/ewu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=home_sizes",
      "+test=wave_sets",
      "+test=edges",
      "+test=back_pressure",
      "+test=ahb",
      "+test=meetings",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=random_1",
      "+test=random_2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ewu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ewu_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}