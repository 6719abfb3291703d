{
  "top": "iqc",
  "files": [
    "rtl/iqc_butterfly.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_clock_mux.sv",
    "rtl/iqc_coef_store.sv",
    "rtl/iqc_complex_multiplier.sv",
    "rtl/iqc_cordic.sv",
    "rtl/iqc_correlation_sum.sv",
    "rtl/iqc_delay_line.sv",
    "rtl/iqc_derotator.sv",
    "rtl/iqc_eq_column.sv",
    "rtl/iqc_equalizer.sv",
    "rtl/iqc_fft.sv",
    "rtl/iqc_frame_data.sv",
    "rtl/iqc_ifft.sv",
    "rtl/iqc_ifft_input.sv",
    "rtl/iqc_landing_sum.sv",
    "rtl/iqc_out_buffer.sv",
    "rtl/iqc_phase_step.sv",
    "rtl/iqc_ram_256x128.sv",
    "rtl/iqc_regfile_128x64.sv",
    "rtl/iqc_register_copy.sv",
    "rtl/iqc_regs.sv",
    "rtl/iqc_reorder.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_rx_fifo.sv",
    "rtl/iqc_sdf_stage.sv",
    "rtl/iqc_sequencer.sv",
    "rtl/iqc_sine_table.sv",
    "rtl/iqc_symbol_rotator.sv",
    "rtl/iqc_sync.sv",
    "rtl/iqc_tag_queue.sv",
    "rtl/iqc_tracker.sv",
    "rtl/iqc_twiddle_rom.sv",
    "rtl/iqc_update_transport.sv",
    "rtl/iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 1.136,
      "target_ns": 1.136
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqc_tb",
    "files": [
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=coef",
      "+test=cfo_full",
      "+test=cfo_line",
      "+test=gap",
      "+test=pause",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_cfg",
      "+test=axi",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iqc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
