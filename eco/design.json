{
  "top": "karisimbi_eq",
  "files": [
    "build/eco/src/rtl/keq_pkg.sv",
    "build/eco/src/rtl/keq_fft_pkg.sv",
    "build/eco/src/rtl/keq_async_fifo.sv",
    "build/eco/src/rtl/keq_back_end.sv",
    "build/eco/src/rtl/keq_bank_address.sv",
    "build/eco/src/rtl/keq_bin_stream.sv",
    "build/eco/src/rtl/keq_bin_unit.sv",
    "build/eco/src/rtl/keq_butterfly.sv",
    "build/eco/src/rtl/keq_carrier_loop.sv",
    "build/eco/src/rtl/keq_carry_save.sv",
    "build/eco/src/rtl/keq_clock_control.sv",
    "build/eco/src/rtl/keq_clock_gate.sv",
    "build/eco/src/rtl/keq_cmul.sv",
    "build/eco/src/rtl/keq_dfe.sv",
    "build/eco/src/rtl/keq_dfe_tap.sv",
    "build/eco/src/rtl/keq_error_loader.sv",
    "build/eco/src/rtl/keq_fft_engine.sv",
    "build/eco/src/rtl/keq_half_copy.sv",
    "build/eco/src/rtl/keq_input_stage.sv",
    "build/eco/src/rtl/keq_level_code.sv",
    "build/eco/src/rtl/keq_level_dot.sv",
    "build/eco/src/rtl/keq_lock_detector.sv",
    "build/eco/src/rtl/keq_output_stage.sv",
    "build/eco/src/rtl/keq_overlap_buffer.sv",
    "build/eco/src/rtl/keq_regfile.sv",
    "build/eco/src/rtl/keq_reset_sync.sv",
    "build/eco/src/rtl/keq_sat.sv",
    "build/eco/src/rtl/keq_sincos_rom.sv",
    "build/eco/src/rtl/keq_slicer.sv",
    "build/eco/src/rtl/keq_slot_control.sv",
    "build/eco/src/rtl/keq_sram_256x32.sv",
    "build/eco/src/rtl/keq_sram_512x32.sv",
    "build/eco/src/rtl/keq_symbol_error.sv",
    "build/eco/src/rtl/keq_sync.sv",
    "build/eco/src/rtl/keq_twiddle_multiplier.sv",
    "build/eco/src/rtl/keq_twiddle_rom.sv",
    "build/eco/src/rtl/karisimbi_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 26.667,
      "target_ns": 26.667
    },
    {
      "port": "fe_clk",
      "period_ns": 93.284,
      "target_ns": 93.284
    },
    {
      "port": "fec_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karisimbi_eq_tb",
    "files": [
      "build/eco/src/tb/karisimbi_eq_tb.sv"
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
      "+test=qam64",
      "+test=axil",
      "+test=resets",
      "+test=cfg_reset",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_overlap",
      "+test=stop_fe",
      "+test=fec_stall",
      "+test=stop_fec"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/keq_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/karisimbi_eq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
