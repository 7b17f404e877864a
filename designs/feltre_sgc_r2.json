{
  "top": "feltre_sgc",
  "files": [
    "build/r2/rule_count/src/rtl/sgc_sync.sv",
    "build/r2/rule_count/src/rtl/sgc_clock_gate.sv",
    "build/r2/rule_count/src/rtl/sgc_sram_256x128.sv",
    "build/r2/rule_count/src/rtl/sgc_popcount.sv",
    "build/r2/rule_count/src/rtl/sgc_trie_root.sv",
    "build/r2/rule_count/src/rtl/sgc_trie_level.sv",
    "build/r2/rule_count/src/rtl/sgc_leaf_store.sv",
    "build/r2/rule_count/src/rtl/sgc_rule_match.sv",
    "build/r2/rule_count/src/rtl/sgc_partition.sv",
    "build/r2/rule_count/src/rtl/sgc_ingress.sv",
    "build/r2/rule_count/src/rtl/sgc_dispatch.sv",
    "build/r2/rule_count/src/rtl/sgc_spine.sv",
    "build/r2/rule_count/src/rtl/sgc_merge.sv",
    "build/r2/rule_count/src/rtl/sgc_ring_node.sv",
    "build/r2/rule_count/src/rtl/sgc_write_cdc.sv",
    "build/r2/rule_count/src/rtl/sgc_write_ctrl.sv",
    "build/r2/rule_count/src/rtl/sgc_core_reset.sv",
    "build/r2/rule_count/src/rtl/feltre_sgc.sv"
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
      "build/r2/rule_count/src/tb/feltre_sgc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r2/rule_count/src/tests/cases/base.hex",
      "build/r2/rule_count/src/tests/cases/workload.hex",
      "build/r2/rule_count/src/tests/cases/write_order.hex",
      "build/r2/rule_count/src/tests/cases/edges.hex",
      "build/r2/rule_count/src/tests/cases/parity.hex",
      "build/r2/rule_count/src/tests/cases/back_to_back.hex",
      "build/r2/rule_count/src/tests/cases/core_reset.hex",
      "build/r2/rule_count/src/tests/cases/ring_frames.hex",
      "build/r2/rule_count/src/tests/cases/ring_reset.hex",
      "build/r2/rule_count/src/tests/cases/rule_code.hex",
      "build/r2/rule_count/src/tests/cases/counts.hex",
      "build/r2/rule_count/src/tests/cases/wildcard_ports.hex",
      "build/r2/rule_count/src/tests/cases/leaf_half1.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=write_order +then=leaf_half1",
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
  "model": "build/r2/rule_count/src/model/sgc_model.py",
  "macros": [
    "fakeram_256x128",
    "sgc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/feltre_sgc_r2.func.sdc"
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
