{
  "top": "afu",
  "files": [
    "rtl/afu_pkg.sv",
    "rtl/afu.sv",
    "rtl/afu_back_end.sv",
    "rtl/afu_clock_gate.sv",
    "rtl/afu_clock_mux.sv",
    "rtl/afu_csr.sv",
    "rtl/afu_csr_bridge.sv",
    "rtl/afu_csr_regs.sv",
    "rtl/afu_desc_queue.sv",
    "rtl/afu_egress.sv",
    "rtl/afu_fifo.sv",
    "rtl/afu_header_build.sv",
    "rtl/afu_ingress.sv",
    "rtl/afu_len_crc.sv",
    "rtl/afu_len_patch.sv",
    "rtl/afu_mask.sv",
    "rtl/afu_mbist.sv",
    "rtl/afu_packet_setup.sv",
    "rtl/afu_parser.sv",
    "rtl/afu_reset_sync.sv",
    "rtl/afu_sa_table.sv",
    "rtl/afu_shift_head.sv",
    "rtl/afu_shift_tail.sv",
    "rtl/afu_sram_128x64.sv",
    "rtl/afu_sram_256x128.sv",
    "rtl/afu_sram_64x256.sv",
    "rtl/afu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_csr",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "clk_test0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_test1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_test2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_test3",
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
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afu_tb",
    "files": [
      "model/afu_model.sv",
      "tb/afu_tb_pkg.sv",
      "tb/sram/fakeram7_64x256.v",
      "tb/sram/fakeram_256x128.v",
      "tb/sram/fakeram7_128x64.v",
      "tb/afu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=formats",
      "+test=errors",
      "+test=sa_collision",
      "+test=csr_latency",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=reset_both",
      "+test=idle",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/afu_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
