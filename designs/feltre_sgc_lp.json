{
  "top": "feltre_sgc",
  "files": [
    "build/lp/src/rtl/sgc_sync.sv",
    "build/lp/src/rtl/sgc_clock_gate.sv",
    "build/lp/src/rtl/sgc_sram_256x128.sv",
    "build/lp/src/rtl/sgc_popcount.sv",
    "build/lp/src/rtl/sgc_trie_root.sv",
    "build/lp/src/rtl/sgc_trie_level.sv",
    "build/lp/src/rtl/sgc_leaf_store.sv",
    "build/lp/src/rtl/sgc_rule_match.sv",
    "build/lp/src/rtl/sgc_partition.sv",
    "build/lp/src/rtl/sgc_ingress.sv",
    "build/lp/src/rtl/sgc_dispatch.sv",
    "build/lp/src/rtl/sgc_spine.sv",
    "build/lp/src/rtl/sgc_merge.sv",
    "build/lp/src/rtl/sgc_ring_node.sv",
    "build/lp/src/rtl/sgc_write_cdc.sv",
    "build/lp/src/rtl/sgc_write_ctrl.sv",
    "build/lp/src/rtl/sgc_core_reset.sv",
    "build/lp/src/rtl/feltre_sgc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "feltre_sgc_tb",
    "files": [
      "build/eco/wildcard_ports/src/tb/feltre_sgc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/wildcard_ports/src/tests/cases/base.hex",
      "build/eco/wildcard_ports/src/tests/cases/workload.hex",
      "build/eco/wildcard_ports/src/tests/cases/write_order.hex",
      "build/eco/wildcard_ports/src/tests/cases/edges.hex",
      "build/eco/wildcard_ports/src/tests/cases/parity.hex",
      "build/eco/wildcard_ports/src/tests/cases/back_to_back.hex",
      "build/eco/wildcard_ports/src/tests/cases/core_reset.hex",
      "build/eco/wildcard_ports/src/tests/cases/ring_frames.hex",
      "build/eco/wildcard_ports/src/tests/cases/ring_reset.hex",
      "build/eco/wildcard_ports/src/tests/cases/counts.hex",
      "build/eco/wildcard_ports/src/tests/cases/wildcard_ports.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=write_order",
      "+test=parity",
      "+test=edges",
      "+test=ring_frames",
      "+test=write_drop",
      "+test=ring_reset_ack",
      "+test=back_to_back",
      "+test=counts",
      "+test=wildcard_ports"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/wildcard_ports/src/model/sgc_model.py",
  "macros": [
    "fakeram_256x128",
    "sgc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/feltre_sgc_lp.func.sdc"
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
