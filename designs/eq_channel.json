{
  "top": "eq_channel",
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
    "rtl/eq_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_rx",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "clk_tx",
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
    "port": "rst_rx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eq_channel_tb",
    "files": [
      "tb/eq_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_symbol +case=phase_c1",
      "+test=same_symbol +case=phase_cm1",
      "+test=same_symbol +case=rotation_restore",
      "+test=same_symbol +case=rotation",
      "+test=registers",
      "+test=resets",
      "+test=fifo_sweep",
      "+test=fifo_random +seed=5",
      "+test=exact +case=saturation,surge,canceller_step,chan_on_start,chan_on_pauses",
      "+test=search_corners +case=reset_511,reset_1023,release_write,dd_start_write",
      "+test=search_corners +case=adapt_change,chan_on_first,chan_on_second,chan_on_restore"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_channel/config.mk",
    "sdc": [
      "constraints/eq_channel/func.sdc",
      "constraints/eq_channel/shift.sdc"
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
