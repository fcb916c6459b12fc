{
  "top": "lhe_top",
  "files": [
    "rtl/lhe_pkg.sv",
    "rtl/lhe_sync.sv",
    "rtl/lhe_clock_gate.sv",
    "rtl/lhe_sram_sp.sv",
    "rtl/lhe_sram_2p.sv",
    "rtl/lhe_front_skid.sv",
    "rtl/lhe_front_screen.sv",
    "rtl/lhe_front_counter.sv",
    "rtl/lhe_front.sv",
    "rtl/lhe_octable.sv",
    "rtl/lhe_lane.sv",
    "rtl/lhe_xbar.sv",
    "rtl/lhe_bank.sv",
    "rtl/lhe_sweep_port.sv",
    "rtl/lhe_bist_dist.sv",
    "rtl/lhe_partition.sv",
    "rtl/lhe_clock_ctrl.sv",
    "rtl/lhe_reset_ctrl.sv",
    "rtl/lhe_axil.sv",
    "rtl/lhe_sweep.sv",
    "rtl/lhe_packer.sv",
    "rtl/lhe_mbist.sv",
    "rtl/lhe_tap.sv",
    "rtl/lhe_top_link.sv",
    "rtl/lhe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lhe_tb",
    "files": [
      "model/lhe_ref_pkg.sv",
      "tb/lhe_tb_pkg.sv",
      "tb/lhe_tb_score_pkg.sv",
      "tb/lhe_tb_events.sv",
      "tb/lhe_tb_axil.sv",
      "tb/lhe_tb_sink.sv",
      "tb/lhe_tb_tap.sv",
      "tb/lhe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_part0.g_bank[1],u_part1.u_front.u_flow_table,u_part2.g_lane[1].u_lane.u_octable.g_sram[2],u_part3.g_bank[4],u_packer.g_buffer[0] +sram_fault_ns=10000",
      "+test=resets",
      "+test=review",
      "+test=sleep",
      "+test=axil",
      "+test=counts +sram_preload=u_part0,u_part1,u_part2,u_part3 +sram_preload_word=5 +sram_preload_data=FFFFFFFDFEFFFFFE +sram_preload_ns=2500",
      "+test=mbist_heal +sram_fault=u_part0.g_bank[8],u_part1.u_front.u_flow_table,u_part2.g_bank[15],u_part3.g_bank[0] +sram_fault_ns=3000 +mbist_flags=001111"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lhe_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "lhe_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lhe_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
