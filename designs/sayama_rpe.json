{
  "top": "sayama_rpe",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_sync.sv",
    "rtl/rpe_reset_sync.sv",
    "rtl/rpe_sram_128x64.sv",
    "rtl/rpe_sram_64x256.sv",
    "rtl/rpe_tap_segment.sv",
    "rtl/rpe_prefix_sum.sv",
    "rtl/rpe_mover.sv",
    "rtl/rpe_hit_port.sv",
    "rtl/rpe_fill_drain.sv",
    "rtl/rpe_meta_cache.sv",
    "rtl/rpe_job_ctrl.sv",
    "rtl/rpe_partition.sv",
    "rtl/rpe_cdc_handshake.sv",
    "rtl/rpe_ahb_regs.sv",
    "rtl/rpe_job_queue.sv",
    "rtl/rpe_tap.sv",
    "rtl/rpe_bist_seq.sv",
    "rtl/sayama_rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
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
    "top": "sayama_rpe_tb",
    "files": [
      "tb/rpe_tb_pkg.sv",
      "tb/rpe_tb_channel.sv",
      "tb/rpe_tb_ahb.sv",
      "tb/rpe_tb_tap.sv",
      "tb/sayama_rpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tb/sequences"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=resets",
      "+test=ahb +then=ahb_reset",
      "+test=tap +break_macro=g_part[4].u_part.u_meta_bank1.u_macro +break_data=200",
      "+test=bist +then=bist_hits",
      "+test=bist_break +break_macro=g_part[3].u_part.u_src_bank2.u_macro +break_addr=1 +break_bridge=g_part[5].u_part.u_dst_bank3.u_macro:0:64,g_part[7].u_part.u_dst_bank0.u_macro:0,g_part[3].u_part.u_dst_bank1.u_macro:7:1,g_part[4].u_part.u_dst_bank1.u_macro:0:64,g_part[7].u_part.u_meta_bank0.u_macro:2,g_part[2].u_part.u_dst_bank0.u_macro:6,g_part[6].u_part.u_dst_bank3.u_macro:0,g_part[1].u_part.u_dst_bank1.u_macro:0 +break_couple=g_part[4].u_part.u_src_bank2.u_macro:5:9,g_part[0].u_part.u_src_bank2.u_macro:5:9,g_part[0].u_part.u_dst_bank1.u_macro:10:6",
      "+test=delivered",
      "+test=generation +then=generation_wrap",
      "+test=sizes",
      "+test=bist_jobs",
      "+test=ordering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpe_ref.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "rpe_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sayama_rpe/config.mk",
    "sdc": [
      "constraints/sayama_rpe/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE P1838 die wrapper register slides",
      "Interconnection BIST slides"
    ]
  }
}