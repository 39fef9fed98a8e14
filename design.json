{
  "top": "pag",
  "files": [
    "rtl/pag_pkg.sv",
    "rtl/pag.sv",
    "rtl/pag_aperture_match.sv",
    "rtl/pag_bank.sv",
    "rtl/pag_bank_arbiter.sv",
    "rtl/pag_bank_queue.sv",
    "rtl/pag_clock_gate.sv",
    "rtl/pag_context_table.sv",
    "rtl/pag_crossbar.sv",
    "rtl/pag_egress.sv",
    "rtl/pag_egress_buffer.sv",
    "rtl/pag_flush_control.sv",
    "rtl/pag_flush_fifo.sv",
    "rtl/pag_macro_clock_gate.sv",
    "rtl/pag_ingress.sv",
    "rtl/pag_packet_builder.sv",
    "rtl/pag_peer_ram.sv",
    "rtl/pag_read_sequencer.sv",
    "rtl/pag_regfile.sv",
    "rtl/pag_registers.sv",
    "rtl/pag_reset_sync.sv",
    "rtl/pag_ring.sv",
    "rtl/pag_ring_node.sv",
    "rtl/pag_ring_responder.sv",
    "rtl/pag_steer.sv",
    "rtl/pag_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "pag_tb",
    "files": [
      "model/pag_model.sv",
      "tb/pag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=banks",
      "+test=timeout",
      "+test=fence",
      "+test=egress",
      "+test=ring",
      "+test=peer_table",
      "+test=core_reset",
      "+test=reset_ring_access",
      "+test=ring_reset",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pag_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/pag_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_store_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}