{
  "top": "rosarno_drx",
  "files": [
    "rtl/drx_pkg.sv",
    "rtl/rs_gf_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/clock_activity.sv",
    "rtl/clock_gate.sv",
    "rtl/container_parser.sv",
    "rtl/counter_bank.sv",
    "rtl/crc32_word.sv",
    "rtl/crc8_header.sv",
    "rtl/descrambler.sv",
    "rtl/link_front.sv",
    "rtl/marker_search.sv",
    "rtl/pixel_engine.sv",
    "rtl/pixel_fetch.sv",
    "rtl/pixel_timing.sv",
    "rtl/pixel_unpack.sv",
    "rtl/ref_monitor.sv",
    "rtl/reset_pipe.sv",
    "rtl/reset_sync.sv",
    "rtl/rosarno_drx.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_gf_inv.sv",
    "rtl/rs_gf_mul.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_root_count.sv",
    "rtl/rs_syndrome.sv",
    "rtl/seq_tracker.sv",
    "rtl/snapshot_port.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stream_fifo.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracker_slot.sv",
    "rtl/uplink_picker.sv",
    "rtl/uplink_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_rx",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_pix_a",
      "period_ns": 10.101,
      "target_ns": 10.101
    },
    {
      "port": "clk_pix_b",
      "period_ns": 22.222,
      "target_ns": 22.222
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_ref",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rosarno_drx_tb",
    "files": [
      "tb/drx_tb_pkg.sv",
      "tb/rosarno_drx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=minreset",
      "+test=minreset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sweep",
      "+test=retry",
      "+test=align",
      "+test=config",
      "+test=requests",
      "+test=parser",
      "+test=rotation",
      "+test=replay"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rosarno_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
