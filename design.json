{
  "top": "bawku_tg",
  "files": [
    "rtl/bank.sv",
    "rtl/bank_pick.sv",
    "rtl/bawku_tg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_decode.sv",
    "rtl/congestion_unit.sv",
    "rtl/descriptor_builder.sv",
    "rtl/event_receiver.sv",
    "rtl/grant_arbiter.sv",
    "rtl/grant_collect.sv",
    "rtl/link_credit.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/qp_state.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sram_1p_128x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2clk_128x64.sv",
    "rtl/sram_2clk_64x64.sv",
    "rtl/sync_cell.sv",
    "rtl/template_store.sv",
    "rtl/timer_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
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
    "top": "bawku_tg_tb",
    "files": [
      "model/macros/fakeram7_128x64.sv",
      "model/macros/fakeram_256x64.sv",
      "model/macros/fakeregfile_128x64.sv",
      "model/macros/fakeregfile_64x64.sv",
      "model/bawku_tg_model.sv",
      "tb/bawku_tg_ring_master.sv",
      "tb/pick_bound_pkg.sv",
      "tb/bawku_tg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload+rich_refresh",
      "+test=zero_delay+idle_drain+rich_drain+handover",
      "+test=paced +core_ns=0.75 +ring_phase_ns=2.63",
      "+test=becn+becn_table +ring_phase_ns=0.217",
      "+test=random_start+even_qp",
      "+test=stall+clip",
      "+test=resets +core_ns=0.75",
      "+test=ring+reset_read +ring_ns=8.37 +ring_phase_ns=6.05",
      "+test=credit +ring_phase_ns=3.3",
      "+test=overflow+drain_rate+ccti_tick+record_renew+merge_cleared",
      "+test=saturate +ring_phase_ns=4.871",
      "+test=scan_mode+full_load+withhold +scan_clock +watchdog_ns=600000"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bawku_tg_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bawku_tg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}