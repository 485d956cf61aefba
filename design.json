{
  "top": "cuanza_chip",
  "files": [
    "rtl/clock_forward.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_1024x16.sv",
    "rtl/sram_2048x64.sv",
    "rtl/reset_control.sv",
    "rtl/input_fifo.sv",
    "rtl/frame_control.sv",
    "rtl/line_buffer.sv",
    "rtl/predictor.sv",
    "rtl/write_buffer.sv",
    "rtl/table_unit.sv",
    "rtl/selector.sv",
    "rtl/residual.sv",
    "rtl/context_model.sv",
    "rtl/range_coder.sv",
    "rtl/packer.sv",
    "rtl/output_fifo.sv",
    "rtl/output_stage.sv",
    "rtl/spi_slave.sv",
    "rtl/register_file.sv",
    "rtl/bist_controller.sv",
    "rtl/cuanza_core.sv",
    "rtl/cuanza_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "in_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cuanza_tb",
    "files": [
      "tb/cuanza_tb_pkg.sv",
      "tb/spi_master.sv",
      "tb/ddr_source.sv",
      "tb/output_sink.sv",
      "tb/port_monitor.sv",
      "tb/cuanza_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflict_free",
      "+test=table_keys",
      "+test=carry",
      "+test=backpressure",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=frame_control",
      "+test=overflow",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cuanza_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cuanza_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
