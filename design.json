{
  "top": "pyrrhotite_ec",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/ec_above_store.sv",
    "rtl/ec_cdf_store.sv",
    "rtl/ec_coder.sv",
    "rtl/ec_coder_adapt.sv",
    "rtl/ec_coder_bitin.sv",
    "rtl/ec_coder_carry.sv",
    "rtl/ec_coder_packer.sv",
    "rtl/ec_coder_renorm.sv",
    "rtl/ec_coder_scale.sv",
    "rtl/ec_coder_select.sv",
    "rtl/ec_config.sv",
    "rtl/ec_count_unit.sv",
    "rtl/ec_engine.sv",
    "rtl/ec_engine_divider.sv",
    "rtl/ec_engine_merge.sv",
    "rtl/ec_lane.sv",
    "rtl/ec_request_queue.sv",
    "rtl/ec_reset_pipeline.sv",
    "rtl/ec_response_queue.sv",
    "rtl/ec_ring.sv",
    "rtl/ec_slot_merge.sv",
    "rtl/ec_slot_rotate.sv",
    "rtl/pyrrhotite_ec.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pyrrhotite_ec_tb",
    "files": [
      "tb/pyrrhotite_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,bool_timing",
      "+test=av1_slots",
      "+test=tiles,frame_order",
      "+test=vp9_merge,count_near",
      "+test=vp9_tiles",
      "+test=above",
      "+test=stalls",
      "+test=reset_core,reset_ports",
      "+test=reset_ring,reset_handshake,reset_core_update",
      "+test=reset_min,reset_both +verilator+rand+reset+2",
      "+test=disable,clock_gate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pyrrhotite_ec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": 1333
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
