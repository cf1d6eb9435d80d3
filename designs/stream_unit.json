{
  "top": "stream_unit",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/unit/stream_unit.sv",
    "rtl/unit/unit_addr_gen.sv",
    "rtl/unit/unit_bank.sv",
    "rtl/unit/unit_fifo.sv",
    "rtl/unit/unit_mac_lane.sv",
    "rtl/unit/unit_mac_pipe.sv",
    "rtl/unit/unit_read_master.sv",
    "rtl/unit/unit_task_queue.sv",
    "rtl/unit/unit_write_master.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bba_tile_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/common/sync_bit.sv",
      "rtl/top/apb_bridge.sv",
      "rtl/top/apb_core_port.sv",
      "views/pll/bba_pll_model.sv",
      "rtl/top/bba_tile.sv",
      "rtl/top/buffer_alloc.sv",
      "rtl/top/buffer_entry.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/completion_queue.sv",
      "rtl/top/core_regs.sv",
      "rtl/top/desc_loader.sv",
      "rtl/top/egress_reader.sv",
      "rtl/top/pll_ctrl.sv",
      "rtl/top/ring_writer.sv",
      "rtl/top/sched_core.sv",
      "rtl/top/sched_dispatch.sv",
      "rtl/top/sched_done.sv",
      "rtl/top/task_age.sv",
      "rtl/top/task_entry.sv",
      "rtl/top/task_table.sv",
      "rtl/top/xbar_read.sv",
      "rtl/top/xbar_read_bank.sv",
      "rtl/top/xbar_read_master.sv",
      "rtl/top/xbar_ring_master.sv",
      "rtl/top/xbar_rr_pick.sv",
      "rtl/top/xbar_write.sv",
      "rtl/top/xbar_write_bank.sv",
      "rtl/top/xbar_write_master.sv",
      "model/bba_model_pkg.sv",
      "tb/bba_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_unit0",
    "plusargs": [
      "+test=workload",
      "+test=kernels",
      "+test=reuse",
      "+test=coef_order",
      "+test=generations",
      "+test=overflow",
      "+test=bank_conflict",
      "+test=completion_race",
      "+test=bad_desc",
      "+test=random",
      "+test=core_reset",
      "+test=apb_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bba_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/stream_unit/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Gurd, Kirkham and Watson, The Manchester prototype dataflow computer, 1985"
    ]
  }
}
