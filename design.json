{
  "top": "frs",
  "files": [
    "rtl/frs_pkg.sv",
    "rtl/frs.sv",
    "rtl/frs_bank.sv",
    "rtl/frs_channel_arb.sv",
    "rtl/frs_clock_gate.sv",
    "rtl/frs_cmd_link.sv",
    "rtl/frs_data.sv",
    "rtl/frs_demand_enq.sv",
    "rtl/frs_die_queue.sv",
    "rtl/frs_fill_rx.sv",
    "rtl/frs_hint_intake.sv",
    "rtl/frs_host_req.sv",
    "rtl/frs_host_rsp.sv",
    "rtl/frs_inflight.sv",
    "rtl/frs_lookup.sv",
    "rtl/frs_page_buffer.sv",
    "rtl/frs_pending.sv",
    "rtl/frs_regs.sv",
    "rtl/frs_ring_cdc.sv",
    "rtl/frs_ring_node.sv",
    "rtl/frs_round_robin.sv",
    "rtl/frs_sched.sv",
    "rtl/frs_slot_alloc.sv",
    "rtl/frs_sram_256x256.sv",
    "rtl/frs_sram_256x64.sv",
    "rtl/frs_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frs_tb",
    "files": [
      "tb/frs_tb_pkg.sv",
      "tb/frs_tb_flash.sv",
      "tb/frs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=partial",
      "+test=idle",
      "+test=rates",
      "+test=resets +seed=4",
      "+test=resets +seed=14",
      "+test=suspend_cancel +then=suspended_demands",
      "+test=pressure",
      "+test=errors +then=refused_demands",
      "+test=victims",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frs_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/frs_func.sdc"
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
