{
  "top": "evb_slice",
  "files": [
    "rtl/evb_pkg.sv",
    "rtl/buffer_manager.sv",
    "rtl/cdc_fifo.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/crc32_dword.sv",
    "rtl/crc32_word.sv",
    "rtl/event_tracker.sv",
    "rtl/in_port.sv",
    "rtl/loss_sync.sv",
    "rtl/out_port.sv",
    "rtl/read_xbar.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_bits.sv",
    "rtl/write_xbar.sv",
    "rtl/evb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_rxa",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_rxb",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_tx",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rxa_lock",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_lock",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_lock",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evb_tb",
    "files": [
      "model/evb_model.sv",
      "tb/evb_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fixed",
      "+test=rates",
      "+test=latency",
      "+test=stop_restart",
      "+test=stop_both",
      "+test=resets",
      "+test=crc_errors",
      "+test=timeout",
      "+test=full",
      "+test=registers",
      "+test=held"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/evb_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/evb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A multi-mode clock divider based on a three-stage dual-channel FSM"
    ]
  }
}
