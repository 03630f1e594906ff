{
  "top": "tropicbird_tsn",
  "files": [
    "rtl/tsn_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/cfg_dist.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/credit_shaper.sv",
    "rtl/enq_ingress.sv",
    "rtl/gate_exec.sv",
    "rtl/gate_position_div.sv",
    "rtl/gate_walker.sv",
    "rtl/global_regs.sv",
    "rtl/lockstep_cmp.sv",
    "rtl/mac_egress.sv",
    "rtl/port_band.sv",
    "rtl/port_ingress.sv",
    "rtl/port_sched.sv",
    "rtl/quarantine_ctrl.sv",
    "rtl/queue_mgr.sv",
    "rtl/queue_store.sv",
    "rtl/queue_wire_time.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/secded_dec.sv",
    "rtl/secded_enc.sv",
    "rtl/shift_clock_ctrl.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/time_dist.sv",
    "rtl/tropicbird_tsn.sv",
    "rtl/tsn_port.sv",
    "rtl/tx_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tropicbird_tsn_tb",
    "files": [
      "tb/port_model.sv",
      "tb/tropicbird_tsn_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=gates",
      "+test=steps",
      "+test=shapers",
      "+test=queues",
      "+test=safety",
      "+test=apb",
      "+test=resets",
      "+test=shift",
      "+test=shaper_cycle",
      "+test=test_mode_apb"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30
  },
  "spec": "doc/spec.rst",
  "model": "tb/port_model.sv",
  "macros": [
    "fakeram_256x64",
    "tsn_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tropicbird_tsn_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
