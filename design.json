{
  "top": "stikine_demod",
  "files": [
    "rtl/stikine_pkg.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/clock_select.sv",
    "rtl/cells/reset_sync.sv",
    "rtl/cells/sync_bit.sv",
    "rtl/mem/stikine_mem_cir.sv",
    "rtl/mem/stikine_mem_soft.sv",
    "rtl/mem/stikine_mem_surv.sv",
    "rtl/stikine_acs_array.sv",
    "rtl/stikine_agc.sv",
    "rtl/stikine_aligner.sv",
    "rtl/stikine_capture.sv",
    "rtl/stikine_chip_window.sv",
    "rtl/stikine_cir.sv",
    "rtl/stikine_clock_mux.sv",
    "rtl/stikine_clocks.sv",
    "rtl/stikine_combiner.sv",
    "rtl/stikine_dfe.sv",
    "rtl/stikine_finger.sv",
    "rtl/stikine_payload.sv",
    "rtl/stikine_payload_fifo.sv",
    "rtl/stikine_picker.sv",
    "rtl/stikine_pulse_unit.sv",
    "rtl/stikine_rake.sv",
    "rtl/stikine_regs.sv",
    "rtl/stikine_reorder.sv",
    "rtl/stikine_sequencer.sv",
    "rtl/stikine_softbuf.sv",
    "rtl/stikine_traceback.sv",
    "rtl/stikine_viterbi.sv",
    "rtl/stikine_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 12.019,
      "target_ns": 12.019
    },
    {
      "port": "clk_lo",
      "period_ns": 24.038,
      "target_ns": 24.038
    },
    {
      "port": "pclk",
      "period_ns": 26.042,
      "target_ns": 26.042
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rf_rst_n",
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
    "top": "stikine_tb",
    "files": [
      "tb/stikine_tb_pkg.sv",
      "tb/stikine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=11 +end_bprf=1of4",
      "+test=bprf +seed=12",
      "+test=short +seed=13 +end_bprf=3of4",
      "+test=short +seed=23 +end_bprf=4of4",
      "+test=switch +seed=14 +scan_clock=0",
      "+test=errors +seed=15",
      "+test=stall +seed=16 +end_bprf=2of4",
      "+test=reset_rf +seed=17 +end_hprf=1of2",
      "+test=reset_rf +seed=27 +end_hprf=2of2",
      "+test=reset_apb +seed=18",
      "+test=reset_sweep +seed=19",
      "+test=cases +seed=20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stikine_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hprf.sdc",
      "constraints/bprf.sdc",
      "constraints/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hprf_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 802.15.4z-2020"
    ]
  }
}
