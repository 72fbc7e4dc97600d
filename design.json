{
  "top": "rushlight_ctb",
  "files": [
    "rtl/ctb_pkg.sv",
    "rtl/ctb_chi_link.sv",
    "rtl/ctb_chi_out.sv",
    "rtl/ctb_chi_rx_channel.sv",
    "rtl/ctb_chi_tx_channel.sv",
    "rtl/ctb_clock_gate.sv",
    "rtl/ctb_clock_inverter.sv",
    "rtl/ctb_coherence.sv",
    "rtl/ctb_dir_bank.sv",
    "rtl/ctb_dir_queue.sv",
    "rtl/ctb_dir_sram.sv",
    "rtl/ctb_directory.sv",
    "rtl/ctb_event_counter.sv",
    "rtl/ctb_evict_table.sv",
    "rtl/ctb_flit_queue.sv",
    "rtl/ctb_lb_reader.sv",
    "rtl/ctb_lb_sram.sv",
    "rtl/ctb_line_buffer.sv",
    "rtl/ctb_line_free_list.sv",
    "rtl/ctb_link_ctrl.sv",
    "rtl/ctb_match_stage.sv",
    "rtl/ctb_reg_port.sv",
    "rtl/ctb_regs.sv",
    "rtl/ctb_request_pipe.sv",
    "rtl/ctb_reset_sync.sv",
    "rtl/ctb_round_robin.sv",
    "rtl/ctb_rx_lane.sv",
    "rtl/ctb_rx_link.sv",
    "rtl/ctb_secded_correct.sv",
    "rtl/ctb_secded_encode.sv",
    "rtl/ctb_snoop_buffer.sv",
    "rtl/ctb_snoop_entry.sv",
    "rtl/ctb_snoop_unit.sv",
    "rtl/ctb_sync.sv",
    "rtl/ctb_tracker.sv",
    "rtl/ctb_tracker_entry.sv",
    "rtl/ctb_tx_lane.sv",
    "rtl/ctb_tx_link.sv",
    "rtl/ctb_upstream_out.sv",
    "rtl/rushlight_ctb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "rx_fclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctb_tb",
    "files": [
      "tb/ctb_tb_pkg.sv",
      "tb/ctb_ref_model.sv",
      "tb/ctb_reg_master.sv",
      "tb/ctb_chi_fabric.sv",
      "tb/ctb_accel_model.sv",
      "tb/ctb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=snoop",
      "+test=races",
      "+test=evict",
      "+test=dirty_full",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_reg",
      "+test=lane_errors",
      "+test=link_error",
      "+test=registers",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ctb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rushlight_ctb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
