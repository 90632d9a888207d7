{
  "top": "eq_top",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/carry_save_adder.sv",
    "rtl/chan_input.sv",
    "rtl/echo_canceller.sv",
    "rtl/butterfly_fir.sv",
    "rtl/error_unit.sv",
    "rtl/error_mapping.sv",
    "rtl/reflection_point.sv",
    "rtl/grid_search.sv",
    "rtl/tap_update.sv",
    "rtl/adapt_control.sv",
    "rtl/tx_window_fifo.sv",
    "rtl/chan_regs.sv",
    "rtl/eq_channel.sv",
    "rtl/history_ram.sv",
    "rtl/tx_history.sv",
    "rtl/clock_div2.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/top_regs.sv",
    "rtl/reg_bridge.sv",
    "rtl/eq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "clk_rx0",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "clk_rx1",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "clk_rx2",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "clk_rx3",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_cfg_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eq_top_tb",
    "files": [
      "tb/eq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers,same_address,update_write",
      "+test=window,long_delay,gap_clear,gap_enable",
      "+test=handshake,error_clear",
      "+test=access_reset,disabled_reset,joint_reset",
      "+test=tracking,twins,restore,tap_limits",
      "+test=resets +reset=rst_tx_n",
      "+test=resets +reset=rst_cfg_n",
      "+test=resets +reset=rst_rx0_n",
      "+test=resets +reset=rst_rx1_n",
      "+test=resets +reset=rst_rx2_n",
      "+test=resets +reset=rst_rx3_n"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": [
    "fakeram_256x64",
    "eq_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_top/config.mk",
    "sdc": [
      "constraints/eq_top/func.sdc",
      "constraints/eq_top/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
