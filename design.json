{
  "top": "gab",
  "files": [
    "rtl/gab_pkg.sv",
    "rtl/gab.sv",
    "rtl/gab_cdc_handshake.sv",
    "rtl/gab_clock_gate.sv",
    "rtl/gab_core_ctrl.sv",
    "rtl/gab_cpu_port.sv",
    "rtl/gab_flit_merge.sv",
    "rtl/gab_flit_split.sv",
    "rtl/gab_noc_rx.sv",
    "rtl/gab_noc_tx.sv",
    "rtl/gab_reorder.sv",
    "rtl/gab_reset_stage.sv",
    "rtl/gab_reset_sync.sv",
    "rtl/gab_ring_node.sv",
    "rtl/gab_sram_256x64.sv",
    "rtl/gab_sram_64x256.sv",
    "rtl/gab_sram_tags.sv",
    "rtl/gab_station.sv",
    "rtl/gab_store_buffer.sv",
    "rtl/gab_sync.sv",
    "rtl/gab_tags.sv",
    "rtl/gab_target.sv",
    "rtl/gab_target_atomic.sv",
    "rtl/gab_target_atomic_table.sv",
    "rtl/gab_target_buffer.sv",
    "rtl/gab_target_decode.sv",
    "rtl/gab_target_entry_queue.sv",
    "rtl/gab_target_queue.sv",
    "rtl/gab_target_response.sv",
    "rtl/gab_translate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "gab_tb",
    "files": [
      "tb/gab_tb_pkg.sv",
      "tb/gab_tb_cpu.sv",
      "tb/gab_tb_network.sv",
      "tb/gab_tb_request_in.sv",
      "tb/gab_tb_memory.sv",
      "tb/gab_tb_ring.sv",
      "tb/gab_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering,backpressure +seed=2",
      "+test=atomics +seed=3",
      "+test=errors,config +seed=4",
      "+test=reset_core,credits +seed=7",
      "+test=reset_ring,reset_both +seed=8",
      "+test=reset_phase +seed=10",
      "+test=timeouts +seed=12",
      "+test=timeout_credit_wait,store64_credit_wait +seed=13",
      "+test=store_entry_hold +seed=14",
      "+test=reset_config_phase +seed=15",
      "+test=write_rate +seed=16"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gab_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
