{
  "top": "frs",
  "files": [
    "build/eco/src/rtl/frs_pkg.sv",
    "build/eco/src/rtl/frs.sv",
    "build/eco/src/rtl/frs_bank.sv",
    "build/eco/src/rtl/frs_channel_arb.sv",
    "build/eco/src/rtl/frs_clock_gate.sv",
    "build/eco/src/rtl/frs_cmd_link.sv",
    "build/eco/src/rtl/frs_data.sv",
    "build/eco/src/rtl/frs_demand_enq.sv",
    "build/eco/src/rtl/frs_die_queue.sv",
    "build/eco/src/rtl/frs_fill_rx.sv",
    "build/eco/src/rtl/frs_hint_intake.sv",
    "build/eco/src/rtl/frs_host_req.sv",
    "build/eco/src/rtl/frs_host_rsp.sv",
    "build/eco/src/rtl/frs_inflight.sv",
    "build/eco/src/rtl/frs_lookup.sv",
    "build/eco/src/rtl/frs_page_buffer.sv",
    "build/eco/src/rtl/frs_pending.sv",
    "build/eco/src/rtl/frs_regs.sv",
    "build/eco/src/rtl/frs_ring_cdc.sv",
    "build/eco/src/rtl/frs_ring_node.sv",
    "build/eco/src/rtl/frs_round_robin.sv",
    "build/eco/src/rtl/frs_sched.sv",
    "build/eco/src/rtl/frs_slot_alloc.sv",
    "build/eco/src/rtl/frs_sram_256x256.sv",
    "build/eco/src/rtl/frs_sram_256x64.sv",
    "build/eco/src/rtl/frs_sync.sv"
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
      "build/eco/src/tb/frs_tb_pkg.sv",
      "build/eco/src/tb/frs_tb_flash.sv",
      "build/eco/src/tb/frs_tb.sv"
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
      "+test=victims +then=demands",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/frs_model.py",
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
