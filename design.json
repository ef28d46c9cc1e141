{
  "top": "oakham_encap",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/beat_scan.sv",
    "rtl/ingress_parser.sv",
    "rtl/lookup_hash.sv",
    "rtl/lookup_way.sv",
    "rtl/hit_select.sv",
    "rtl/context_table.sv",
    "rtl/descriptor_queue.sv",
    "rtl/connection_table.sv",
    "rtl/header_builder.sv",
    "rtl/payload_buffer.sv",
    "rtl/mss_editor.sv",
    "rtl/payload_aligner.sv",
    "rtl/egress_output.sv",
    "rtl/icmp_builder.sv",
    "rtl/table_access.sv",
    "rtl/axil_regs.sv",
    "rtl/oakham_encap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.96,
      "target_ns": 1.96
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oakham_encap_tb",
    "files": [
      "model/oakham_encap_model.sv",
      "tb/oakham_encap_packets.sv",
      "tb/oakham_encap_model_check.sv",
      "tb/oakham_encap_bench.sv",
      "tb/oakham_encap_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=icmp",
      "+test=mss",
      "+test=tables",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=egress_wait",
      "+test=counters",
      "+test=axil",
      "+test=commands"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/oakham_encap_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/oakham_encap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
