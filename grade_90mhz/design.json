{
  "top": "karisimbi_eq",
  "files": [
    "build/grade_90mhz/src/rtl/keq_pkg.sv",
    "build/grade_90mhz/src/rtl/keq_fft_pkg.sv",
    "build/grade_90mhz/src/rtl/keq_async_fifo.sv",
    "build/grade_90mhz/src/rtl/keq_back_end.sv",
    "build/grade_90mhz/src/rtl/keq_bank_address.sv",
    "build/grade_90mhz/src/rtl/keq_bin_stream.sv",
    "build/grade_90mhz/src/rtl/keq_bin_unit.sv",
    "build/grade_90mhz/src/rtl/keq_butterfly.sv",
    "build/grade_90mhz/src/rtl/keq_carrier_loop.sv",
    "build/grade_90mhz/src/rtl/keq_carry_save.sv",
    "build/grade_90mhz/src/rtl/keq_clock_control.sv",
    "build/grade_90mhz/src/rtl/keq_clock_gate.sv",
    "build/grade_90mhz/src/rtl/keq_cmul.sv",
    "build/grade_90mhz/src/rtl/keq_dfe.sv",
    "build/grade_90mhz/src/rtl/keq_dfe_tap.sv",
    "build/grade_90mhz/src/rtl/keq_error_loader.sv",
    "build/grade_90mhz/src/rtl/keq_fft_engine.sv",
    "build/grade_90mhz/src/rtl/keq_half_copy.sv",
    "build/grade_90mhz/src/rtl/keq_input_stage.sv",
    "build/grade_90mhz/src/rtl/keq_level_code.sv",
    "build/grade_90mhz/src/rtl/keq_level_dot.sv",
    "build/grade_90mhz/src/rtl/keq_lock_detector.sv",
    "build/grade_90mhz/src/rtl/keq_output_stage.sv",
    "build/grade_90mhz/src/rtl/keq_overlap_buffer.sv",
    "build/grade_90mhz/src/rtl/keq_regfile.sv",
    "build/grade_90mhz/src/rtl/keq_reset_sync.sv",
    "build/grade_90mhz/src/rtl/keq_sat.sv",
    "build/grade_90mhz/src/rtl/keq_sincos_rom.sv",
    "build/grade_90mhz/src/rtl/keq_slicer.sv",
    "build/grade_90mhz/src/rtl/keq_slot_control.sv",
    "build/grade_90mhz/src/rtl/keq_sram_256x32.sv",
    "build/grade_90mhz/src/rtl/keq_sram_512x32.sv",
    "build/grade_90mhz/src/rtl/keq_symbol_error.sv",
    "build/grade_90mhz/src/rtl/keq_sync.sv",
    "build/grade_90mhz/src/rtl/keq_twiddle_multiplier.sv",
    "build/grade_90mhz/src/rtl/keq_twiddle_rom.sv",
    "build/grade_90mhz/src/rtl/karisimbi_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 22.222,
      "target_ns": 22.222
    },
    {
      "port": "fe_clk",
      "period_ns": 71.922,
      "target_ns": 71.922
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
      "build/grade_90mhz/src/tb/karisimbi_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=11.111 +fe_ns=71.922",
      "+test=throughput +period_ns=11.111",
      "+test=qam64 +period_ns=11.111 +fe_ns=71.922",
      "+test=axil +period_ns=11.111 +fe_ns=71.922",
      "+test=resets +period_ns=11.111 +fe_ns=71.922",
      "+test=cfg_reset +period_ns=11.111 +fe_ns=71.922",
      "+test=reset_min +seed=1 +period_ns=11.111 +fe_ns=71.922",
      "+test=reset_min +seed=2 +period_ns=11.111 +fe_ns=71.922",
      "+test=reset_overlap +period_ns=11.111 +fe_ns=71.922",
      "+test=stop_fe +period_ns=11.111 +fe_ns=71.922",
      "+test=fec_stall +period_ns=11.111 +fe_ns=71.922",
      "+test=stop_fec +period_ns=11.111 +fe_ns=71.922"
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
    "config": "flow/grade_90mhz.tcl",
    "sdc": [
      "constraints/karisimbi_eq_90mhz_func.sdc"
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
