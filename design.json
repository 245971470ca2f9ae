{
  "top": "rxfe",
  "files": [
    "rtl/chsel_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/cca_sync.sv",
    "rtl/cfg_fifo.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_rx.sv",
    "rtl/chsel.sv",
    "rtl/chsel_filter.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/energy_detect.sv",
    "rtl/fifo_side.sv",
    "rtl/halfband.sv",
    "rtl/hb_cascade.sv",
    "rtl/history_buffer.sv",
    "rtl/input_fifo.sv",
    "rtl/mixer.sv",
    "rtl/nco.sv",
    "rtl/out_packer.sv",
    "rtl/output_fifo.sv",
    "rtl/ram_2clk_64x64.sv",
    "rtl/ram_sp_128x64.sv",
    "rtl/ram_sp_256x64.sv",
    "rtl/record.sv",
    "rtl/reset_sync.sv",
    "rtl/rxfe.sv",
    "rtl/sample_unpack.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_adc",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_bb",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_bb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "tb/rxfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=bandwidth",
      "+test=replay",
      "+test=backpressure",
      "+test=config",
      "+test=reset_adc",
      "+test=reset_core",
      "+test=reset_bb",
      "+test=cca",
      "+test=workload",
      "+test=scan",
      "+test=threshold",
      "+test=dropped"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rxfe_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rxfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
