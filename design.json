{
  "top": "atyrau_demod",
  "files": [
    "rtl/ahb_regs.sv",
    "rtl/chip_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/corr_bank.sv",
    "rtl/corr_cordic.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_tree.sv",
    "rtl/deinterleaver.sv",
    "rtl/frame_ctrl.sv",
    "rtl/frame_decode.sv",
    "rtl/mac_if.sv",
    "rtl/out_fifo.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_store.sv",
    "rtl/slot_timer.sv",
    "rtl/soft_demap.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_pin_buffer.sv",
    "rtl/tracking.sv",
    "rtl/tracking_farrow.sv",
    "rtl/tracking_sine_table.sv",
    "rtl/viterbi.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_traceback.sv",
    "rtl/atyrau_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_smp",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "atyrau_demod_tb",
    "files": [
      "tb/ahb_monitor.sv",
      "tb/mac_monitor.sv",
      "tb/atyrau_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=switch",
      "+test=ppm",
      "+test=errors",
      "+test=overflow",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_bus",
      "+test=search",
      "+test=phr_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/phy.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoded_kbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}