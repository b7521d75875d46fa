{
  "top": "dmig_top",
  "files": [
    "build/eco/rtl/common/dmig_clock_gate.sv",
    "build/eco/rtl/common/dmig_reset_sync.sv",
    "build/eco/rtl/common/dmig_sram_2048x39.sv",
    "build/eco/rtl/common/dmig_sram_256x128.sv",
    "build/eco/rtl/common/dmig_sram_256x34.sv",
    "build/eco/rtl/common/dmig_sram_256x64.sv",
    "build/eco/rtl/common/dmig_sync.sv",
    "build/eco/rtl/port/dmig_port.sv",
    "build/eco/rtl/port/dmig_port_completion.sv",
    "build/eco/rtl/port/dmig_port_ecc_decode.sv",
    "build/eco/rtl/port/dmig_port_ecc_encode.sv",
    "build/eco/rtl/port/dmig_port_epoch.sv",
    "build/eco/rtl/port/dmig_port_free_list.sv",
    "build/eco/rtl/port/dmig_port_hold_queue.sv",
    "build/eco/rtl/port/dmig_port_output_queue.sv",
    "build/eco/rtl/port/dmig_port_remap_cache.sv",
    "build/eco/rtl/port/dmig_port_way_select.sv",
    "build/eco/rtl/port/dmig_port_write_path.sv",
    "build/eco/rtl/top/dmig_apb_core.sv",
    "build/eco/rtl/top/dmig_apb_regs.sv",
    "build/eco/rtl/top/dmig_broadcast.sv",
    "build/eco/rtl/top/dmig_cmd_storage.sv",
    "build/eco/rtl/top/dmig_copy_engine.sv",
    "build/eco/rtl/top/dmig_fcpl_stage.sv",
    "build/eco/rtl/top/dmig_freq_stage.sv",
    "build/eco/rtl/top/dmig_gated_fifo.sv",
    "build/eco/rtl/top/dmig_gray_to_binary.sv",
    "build/eco/rtl/top/dmig_l2_cache.sv",
    "build/eco/rtl/top/dmig_l2_miss_fifo.sv",
    "build/eco/rtl/top/dmig_l2_table_port.sv",
    "build/eco/rtl/top/dmig_port_link.sv",
    "build/eco/rtl/top/dmig_sequencer.sv",
    "build/eco/rtl/top/dmig_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmig_tb",
    "files": [
      "tb/dmig_tb_env.sv",
      "tb/dmig_device_memory.sv",
      "tb/dmig_ref_model.sv",
      "tb/dmig_host_agent.sv",
      "tb/dmig_fabric_responder.sv",
      "tb/dmig_memory_responder.sv",
      "tb/dmig_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=stalls +seed=2",
      "+test=resets +seed=3",
      "+test=dr1_fence_race",
      "+test=dr2_drain_epoch",
      "+test=dr3_txid_share",
      "+test=dr5_dependent_moves",
      "+test=dr12_unmapped",
      "+test=r2_stale_fill",
      "+test=r2_same_page_miss +ram_single_tag=5a3c +ram_double_tag=3c5a +l2_parity_tag=278b",
      "+test=r2_reset_cases +core_reset_races"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/dmig_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "dmig_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dmig_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
