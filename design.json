{
  "top": "scpa_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_bit_fall.sv",
    "rtl/common/handshake_receive.sv",
    "rtl/common/handshake_send.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/lane/cell_encoder.sv",
    "rtl/lane/lane_fifo_read.sv",
    "rtl/lane/lane_fifo_write.sv",
    "rtl/lane/lane_mask_receive.sv",
    "rtl/lane/lane_reset.sv",
    "rtl/lane/lane_ring_node.sv",
    "rtl/lane/pool_rotator.sv",
    "rtl/lane/lane_rotation.sv",
    "rtl/lane/pool_decoder.sv",
    "rtl/common/status_event_send.sv",
    "rtl/lane/scpa_lane.sv",
    "rtl/top/carry_save_product.sv",
    "rtl/top/bilinear_interp.sv",
    "rtl/top/core_reset_control.sv",
    "rtl/top/lane_bus.sv",
    "rtl/top/lane_mapper.sv",
    "rtl/top/noise_quantizer.sv",
    "rtl/top/parity_swap.sv",
    "rtl/top/sample_input.sv",
    "rtl/top/table_lookup.sv",
    "rtl/top/top_ring_node.sv",
    "rtl/top/scpa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "seg_clk[0]",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "seg_clk[1]",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "seg_clk[2]",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "seg_clk[3]",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "seg_clk[4]",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "seg_clk[5]",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "seg_clk[6]",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "seg_clk[7]",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "seg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scpa_top_tb",
    "files": [
      "tb/models/fakeram7_64x28.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/scpa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift +seed=1",
      "+test=reset_alone +seed=2",
      "+test=reset_all +seed=3",
      "+test=reset_transfer +seed=4",
      "+test=ring_restart +seed=5",
      "+test=loads,table_done +seed=6",
      "+test=toggle,ctrl_order +seed=7",
      "+test=ramp +seed=8",
      "+test=masks +seed=9",
      "+test=two_lanes +seed=10",
      "+test=clip +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scpa_model.py",
  "macros": [
    "fakeram7_64x28",
    "scpa_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/scpa_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
