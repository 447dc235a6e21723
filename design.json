{
  "top": "ldpc_top",
  "files": [
    "rtl/ldpc_sram_2p.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_edge_bank.sv",
    "rtl/ldpc_read_funnel.sv",
    "rtl/ldpc_write_funnel.sv",
    "rtl/ldpc_check_unit.sv",
    "rtl/ldpc_variable_unit.sv",
    "rtl/ldpc_decision_store.sv",
    "rtl/ldpc_rate_table.sv",
    "rtl/ldpc_address_gen.sv",
    "rtl/ldpc_sequencer.sv",
    "rtl/ldpc_accumulator.sv",
    "rtl/ldpc_channel_bank.sv",
    "rtl/ldpc_load_port.sv",
    "rtl/ldpc_result_port.sv",
    "rtl/ldpc_parity_count.sv",
    "rtl/ldpc_core.sv",
    "rtl/ldpc_sync_cell.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_input_fifo.sv",
    "rtl/ldpc_frame_assembler.sv",
    "rtl/ldpc_dispatcher.sv",
    "rtl/ldpc_output_arbiter.sv",
    "rtl/ldpc_tie_cell.sv",
    "rtl/ldpc_register_file.sv",
    "rtl/ldpc_event_counters.sv",
    "rtl/ldpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "axil_clk",
      "period_ns": 16.948,
      "target_ns": 16.948
    },
    {
      "port": "dmd_clk",
      "period_ns": 13.888,
      "target_ns": 13.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dmd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=rate12",
      "+test=rate23",
      "+test=rate45",
      "+test=backpressure +seed=3",
      "+test=malformed",
      "+test=settings",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_dmd",
      "+test=reset_entry +seed=5",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ldpc_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ldpc_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
