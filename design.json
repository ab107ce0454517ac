{
  "top": "oic_top",
  "files": [
    "rtl/oic_pkg.sv",
    "rtl/oic_clock_gate.sv",
    "rtl/oic_sync_bit.sv",
    "rtl/oic_reset_sync.sv",
    "rtl/oic_coef_ram.sv",
    "rtl/oic_capture_ram.sv",
    "rtl/oic_circular_delay.sv",
    "rtl/oic_carry_save_tree.sv",
    "rtl/oic_pole_digits.sv",
    "rtl/oic_pole_multiply.sv",
    "rtl/oic_lane_input.sv",
    "rtl/oic_skew_delay.sv",
    "rtl/oic_chain_stage.sv",
    "rtl/oic_partial_sum_delay.sv",
    "rtl/oic_full_state.sv",
    "rtl/oic_correction.sv",
    "rtl/oic_code_delay.sv",
    "rtl/oic_tile.sv",
    "rtl/oic_pass_through.sv",
    "rtl/oic_ingress.sv",
    "rtl/oic_hop.sv",
    "rtl/oic_block_state.sv",
    "rtl/oic_coef_store.sv",
    "rtl/oic_capture.sv",
    "rtl/oic_lms_multiply.sv",
    "rtl/oic_lms_branch.sv",
    "rtl/oic_lms.sv",
    "rtl/oic_register_bridge.sv",
    "rtl/oic_register_block.sv",
    "rtl/oic_egress.sv",
    "rtl/oic_limit_monitor.sv",
    "rtl/oic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oic_tb",
    "files": [
      "tb/oic_tb_model.sv",
      "tb/oic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=registers",
      "+test=update",
      "+test=update_held",
      "+test=switch",
      "+test=resets_core",
      "+test=resets_reg",
      "+test=limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/oic_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "oic_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oic_top/config.mk",
    "sdc": [
      "constraints/oic_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
