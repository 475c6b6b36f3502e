{
  "top": "fec_rx",
  "files": [
    "rtl/fec_gf_pkg.sv",
    "rtl/fec_registers_pkg.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_sync.sv",
    "rtl/fec_syndrome_sram.sv",
    "rtl/fec_delay_regfile.sv",
    "rtl/fec_crc_sram.sv",
    "rtl/fec_crc_matrix.sv",
    "rtl/fec_crc_reload.sv",
    "rtl/fec_crc_unit.sv",
    "rtl/fec_ahb_slave.sv",
    "rtl/fec_flit_registers.sv",
    "rtl/fec_registers.sv",
    "rtl/fec_beat_sequencer.sv",
    "rtl/fec_syndrome_array.sv",
    "rtl/fec_error_locator.sv",
    "rtl/fec_delay_buffer.sv",
    "rtl/fec_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_flit",
      "period_ns": 0.9302,
      "target_ns": 0.9302
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_flit_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fec_rx_tb",
    "files": [
      "tb/fec_rx_tb_pkg.sv",
      "tb/fec_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=coverage",
      "+test=gaps",
      "+test=reload",
      "+test=flit_reset",
      "+test=fab_reset",
      "+test=sram_access",
      "+test=back_to_back",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fec_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
