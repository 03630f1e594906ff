{
  "top": "tsn_port",
  "files": [
    "rtl/tsn_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_shaper.sv",
    "rtl/gate_exec.sv",
    "rtl/gate_position_div.sv",
    "rtl/gate_walker.sv",
    "rtl/lockstep_cmp.sv",
    "rtl/port_ingress.sv",
    "rtl/port_sched.sv",
    "rtl/queue_mgr.sv",
    "rtl/queue_store.sv",
    "rtl/queue_wire_time.sv",
    "rtl/secded_dec.sv",
    "rtl/secded_enc.sv",
    "rtl/sram_256x64.sv",
    "rtl/tsn_port.sv",
    "rtl/tx_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tropicbird_tsn_tb",
    "files": [
      "rtl/apb_bridge.sv",
      "rtl/cfg_dist.sv",
      "rtl/clock_mux.sv",
      "rtl/enq_ingress.sv",
      "rtl/global_regs.sv",
      "rtl/mac_egress.sv",
      "rtl/port_band.sv",
      "rtl/quarantine_ctrl.sv",
      "rtl/reset_ctrl.sv",
      "rtl/reset_sync.sv",
      "rtl/shift_clock_ctrl.sv",
      "rtl/sync_2ff.sv",
      "rtl/time_dist.sv",
      "rtl/tropicbird_tsn.sv",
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
    "instance": "dut.u_port0",
    "timescale": "1ns/1ps",
    "seconds": 30
  },
  "spec": "doc/spec.rst",
  "model": "tb/port_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsn_port_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
