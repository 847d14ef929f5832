{"generated": "by tests/scan_shift/run.sh (tests/scan_shift/scan_chains.py), do not edit",
 "netlist": {
  "source": {
   "path": "build/flow/results/ihp-sg13g2/rosarno_drx/de/6_final.odb",
   "kind": "database",
   "final": true,
   "final_path": "build/flow/results/ihp-sg13g2/rosarno_drx/de/6_final.odb",
   "sha1": "cf8f95f92858",
   "date": "2026-12-28 00:38",
   "commit": "89231c9",
   "changed": [],
   "removed": "262758 physical cells (sg13g2_antennanp, sg13g2_fill_1, sg13g2_fill_2)"
  },
  "table": [
   {
    "chain": 0,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[0]",
    "latches": [],
    "recorded": 603,
    "first": "u_parser.entry_seq_q[114]$_DFFE_PN0P_",
    "last": "u_link.word2_q[11]$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 1,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[1]",
    "latches": [],
    "recorded": 603,
    "first": "u_rsdec.in_data_q[2]$_DFFE_PN0P_",
    "last": "u_track_b.pos_pixel[10]$_DFFE_PN0P_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 2,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[2]",
    "latches": [],
    "recorded": 603,
    "first": "u_sched.phy_tx_data[10]$_DFF_PN0_",
    "last": "u_sched.u_pick_b.pick_base_q[10]$_DFFE_PN0P_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 3,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      604
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      604
     ]
    ],
    "traced": 604,
    "end": "scan_out[3]",
    "latches": [],
    "recorded": 604,
    "first": "u_track_b.g_bank[1].g_slot[4].u_slot.count[0]$_DFFE_PN0P_",
    "last": "u_track_a.g_bank[5].g_slot[5].u_slot.count[1]$_DFFE_PN0P_",
    "spares": [],
    "together": {
     "expected": 604,
     "measured": 604,
     "mismatches": 0,
     "bits": 262,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 604,
     "measured": 604,
     "mismatches": 0,
     "bits": 262,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 604,
     "measured": 604,
     "mismatches": 0,
     "bits": 262,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 4,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[4]",
    "latches": [],
    "recorded": 603,
    "first": "u_sched.u_pick_b.skip_near_q[37]$_DFF_PN0_",
    "last": "u_track_b.pending[32]$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 5,
    "clock": "clk_rx+clk_pix_a",
    "clocks": [
     "clk_rx",
     "clk_pix_a"
    ],
    "segments": [
     [
      "clk_rx",
      242
     ],
     [
      "clk_pix_a",
      363
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      242
     ],
     [
      "clk_pix_a",
      363
     ]
    ],
    "traced": 605,
    "end": "scan_out[5]",
    "latches": [
     [
      242,
      "scan_lockup_5_1"
     ]
    ],
    "recorded": 605,
    "first": "u_sched.u_pick_b.skip_far_q[7]$_DFF_PN0_",
    "last": "u_pix_a.gate_hold_q$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 605,
     "measured": 605,
     "mismatches": 0,
     "bits": 261,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 605,
     "measured": 605,
     "mismatches": 0,
     "bits": 261,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 605,
     "measured": 605,
     "mismatches": 0,
     "bits": 261,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 6,
    "clock": "clk_pix_a+clk_pix_b",
    "clocks": [
     "clk_pix_a",
     "clk_pix_b"
    ],
    "segments": [
     [
      "clk_pix_a",
      164
     ],
     [
      "clk_pix_b",
      443
     ]
    ],
    "stitched": [
     [
      "clk_pix_a",
      164
     ],
     [
      "clk_pix_b",
      443
     ]
    ],
    "traced": 607,
    "end": "scan_out[6]",
    "latches": [
     [
      164,
      "scan_lockup_6_1"
     ]
    ],
    "recorded": 607,
    "first": "u_pix_a.u_unpack.rgb[20]$_DFF_PN0_",
    "last": "u_pix_b.u_unpack.read_black_q$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 607,
     "measured": 607,
     "mismatches": 0,
     "bits": 259,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 607,
     "measured": 607,
     "mismatches": 0,
     "bits": 259,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 607,
     "measured": 607,
     "mismatches": 0,
     "bits": 259,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 7,
    "clock": "clk_pix_b+pclk+clk_ref",
    "clocks": [
     "clk_pix_b",
     "pclk",
     "clk_ref"
    ],
    "segments": [
     [
      "clk_pix_b",
      81
     ],
     [
      "pclk",
      460
     ],
     [
      "clk_ref",
      69
     ]
    ],
    "stitched": [
     [
      "clk_pix_b",
      81
     ],
     [
      "pclk",
      460
     ],
     [
      "clk_ref",
      69
     ]
    ],
    "traced": 610,
    "end": "scan_out[7]",
    "latches": [
     [
      81,
      "scan_lockup_7_1"
     ],
     [
      541,
      "scan_lockup_7_2"
     ]
    ],
    "recorded": 610,
    "first": "u_pix_b.u_unpack.data_q[30]$_DFFE_PN0P_",
    "last": "u_ref.g_mask_sync[2].u_sync.q$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 610,
     "measured": 610,
     "mismatches": 0,
     "bits": 256,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 610,
     "measured": 610,
     "mismatches": 0,
     "bits": 256,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 610,
     "measured": 610,
     "mismatches": 0,
     "bits": 256,
     "verdict": "PASS"
    },
    "result": "pass"
   }
  ],
  "passed": 8,
  "failed": 0,
  "build": "38",
  "runtime": "1",
  "fault": "",
  "unmet": "",
  "flow_log": "build/flow/logs/ihp-sg13g2/rosarno_drx/de/6_0_de.log",
  "spare_flops": 118
 },
 "bad": {
  "source": {
   "path": "build/flow/results/ihp-sg13g2/rosarno_drx/de/6_final.odb",
   "kind": "database",
   "final": true,
   "final_path": "build/flow/results/ihp-sg13g2/rosarno_drx/de/6_final.odb",
   "sha1": "cf8f95f92858",
   "date": "2026-12-28 00:38",
   "commit": "89231c9",
   "changed": [],
   "removed": "262758 physical cells (sg13g2_antennanp, sg13g2_fill_1, sg13g2_fill_2)"
  },
  "table": [
   {
    "chain": 0,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[0]",
    "latches": [],
    "recorded": 603,
    "first": "u_parser.entry_seq_q[114]$_DFFE_PN0P_",
    "last": "u_link.word2_q[11]$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 1,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[1]",
    "latches": [],
    "recorded": 603,
    "first": "u_rsdec.in_data_q[2]$_DFFE_PN0P_",
    "last": "u_track_b.pos_pixel[10]$_DFFE_PN0P_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 2,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[2]",
    "latches": [],
    "recorded": 603,
    "first": "u_sched.phy_tx_data[10]$_DFF_PN0_",
    "last": "u_sched.u_pick_b.pick_base_q[10]$_DFFE_PN0P_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 3,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      604
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      604
     ]
    ],
    "traced": 604,
    "end": "scan_out[3]",
    "latches": [],
    "recorded": 604,
    "first": "u_track_b.g_bank[1].g_slot[4].u_slot.count[0]$_DFFE_PN0P_",
    "last": "u_track_a.g_bank[5].g_slot[5].u_slot.count[1]$_DFFE_PN0P_",
    "spares": [],
    "together": {
     "expected": 604,
     "measured": 604,
     "mismatches": 0,
     "bits": 262,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 604,
     "measured": 604,
     "mismatches": 0,
     "bits": 262,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 604,
     "measured": 604,
     "mismatches": 0,
     "bits": 262,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 4,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[4]",
    "latches": [],
    "recorded": 603,
    "first": "u_sched.u_pick_b.skip_near_q[37]$_DFF_PN0_",
    "last": "u_track_b.pending[32]$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 5,
    "clock": "clk_rx+clk_pix_a",
    "clocks": [
     "clk_rx",
     "clk_pix_a"
    ],
    "segments": [
     [
      "clk_rx",
      242
     ],
     [
      "clk_pix_a",
      363
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      242
     ],
     [
      "clk_pix_a",
      363
     ]
    ],
    "traced": 605,
    "end": "scan_out[5]",
    "latches": [
     [
      242,
      "scan_lockup_5_1"
     ]
    ],
    "recorded": 605,
    "first": "u_sched.u_pick_b.skip_far_q[7]$_DFF_PN0_",
    "last": "u_pix_a.gate_hold_q$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 605,
     "measured": 605,
     "mismatches": 0,
     "bits": 261,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 605,
     "measured": 605,
     "mismatches": 0,
     "bits": 261,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 605,
     "measured": 605,
     "mismatches": 0,
     "bits": 261,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 6,
    "clock": "clk_pix_a+clk_pix_b",
    "clocks": [
     "clk_pix_a",
     "clk_pix_b"
    ],
    "segments": [
     [
      "clk_pix_a",
      164
     ],
     [
      "clk_pix_b",
      443
     ]
    ],
    "stitched": [
     [
      "clk_pix_a",
      164
     ],
     [
      "clk_pix_b",
      443
     ]
    ],
    "traced": 607,
    "end": "scan_out[6]",
    "latches": [
     [
      164,
      "scan_lockup_6_1"
     ]
    ],
    "recorded": 607,
    "first": "u_pix_a.u_unpack.rgb[20]$_DFF_PN0_",
    "last": "u_pix_b.u_unpack.read_black_q$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 607,
     "measured": 607,
     "mismatches": 0,
     "bits": 259,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 607,
     "measured": 607,
     "mismatches": 0,
     "bits": 259,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 607,
     "measured": 607,
     "mismatches": 0,
     "bits": 259,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 7,
    "clock": "clk_pix_b+pclk+clk_ref",
    "clocks": [
     "clk_pix_b",
     "pclk",
     "clk_ref"
    ],
    "segments": [
     [
      "clk_pix_b",
      81
     ],
     [
      "pclk",
      459
     ],
     [
      "clk_ref",
      69
     ]
    ],
    "stitched": [
     [
      "clk_pix_b",
      81
     ],
     [
      "pclk",
      460
     ],
     [
      "clk_ref",
      69
     ]
    ],
    "traced": 609,
    "end": "scan_out[7]",
    "latches": [
     [
      81,
      "scan_lockup_7_1"
     ],
     [
      540,
      "scan_lockup_7_2"
     ]
    ],
    "recorded": 610,
    "first": "u_pix_b.u_unpack.data_q[30]$_DFFE_PN0P_",
    "last": "u_ref.g_mask_sync[2].u_sync.q$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 610,
     "measured": 609,
     "mismatches": 132,
     "bits": 256,
     "verdict": "FAIL"
    },
    "alone": {
     "expected": 610,
     "measured": 609,
     "mismatches": 132,
     "bits": 256,
     "verdict": "FAIL"
    },
    "skewed": {
     "expected": 610,
     "measured": 609,
     "mismatches": 132,
     "bits": 256,
     "verdict": "FAIL"
    },
    "result": "FAIL: traced 609, flow stitched 610; domains [['clk_pix_b', 81], ['pclk', 459], ['clk_ref', 69]], flow stitched [['clk_pix_b', 81], ['pclk', 460], ['clk_ref', 69]]; all clocks 132 of 256 bits wrong, delay 609 matches; own clocks 132 of 256 bits wrong, delay 609 matches; skewed clocks 132 of 256 bits wrong, delay 609 matches"
   },
   {
    "chain": "all",
    "clock": "",
    "traced": 4837,
    "recorded": 4838,
    "together": null,
    "alone": null,
    "skewed": null,
    "result": "FAIL: 4837 of 4838 scan flops on a chain"
   }
  ],
  "passed": 7,
  "failed": 2,
  "build": "42",
  "runtime": "1",
  "fault": "the SCD pin of flop 306 of chain 7 (u_apb.g_status_sync[7].u_sync.stage1_q$_DFF_PN0_) was moved from net u_rst_apb.stage2_q to net u_rst_apb.stage1_q, which leaves out u_rst_apb.stage2_q$_DFF_PN0_",
  "unmet": "",
  "flow_log": "build/flow/logs/ihp-sg13g2/rosarno_drx/de/6_0_de.log",
  "spare_flops": 118
 },
 "lockup": {
  "source": {
   "path": "build/flow/results/ihp-sg13g2/rosarno_drx/de/6_final.odb",
   "kind": "database",
   "final": true,
   "final_path": "build/flow/results/ihp-sg13g2/rosarno_drx/de/6_final.odb",
   "sha1": "cf8f95f92858",
   "date": "2026-12-28 00:38",
   "commit": "89231c9",
   "changed": [],
   "removed": "262758 physical cells (sg13g2_antennanp, sg13g2_fill_1, sg13g2_fill_2)"
  },
  "table": [
   {
    "chain": 0,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[0]",
    "latches": [],
    "recorded": 603,
    "first": "u_parser.entry_seq_q[114]$_DFFE_PN0P_",
    "last": "u_link.word2_q[11]$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 1,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[1]",
    "latches": [],
    "recorded": 603,
    "first": "u_rsdec.in_data_q[2]$_DFFE_PN0P_",
    "last": "u_track_b.pos_pixel[10]$_DFFE_PN0P_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 2,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[2]",
    "latches": [],
    "recorded": 603,
    "first": "u_sched.phy_tx_data[10]$_DFF_PN0_",
    "last": "u_sched.u_pick_b.pick_base_q[10]$_DFFE_PN0P_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 3,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      604
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      604
     ]
    ],
    "traced": 604,
    "end": "scan_out[3]",
    "latches": [],
    "recorded": 604,
    "first": "u_track_b.g_bank[1].g_slot[4].u_slot.count[0]$_DFFE_PN0P_",
    "last": "u_track_a.g_bank[5].g_slot[5].u_slot.count[1]$_DFFE_PN0P_",
    "spares": [],
    "together": {
     "expected": 604,
     "measured": 604,
     "mismatches": 0,
     "bits": 262,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 604,
     "measured": 604,
     "mismatches": 0,
     "bits": 262,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 604,
     "measured": 604,
     "mismatches": 0,
     "bits": 262,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 4,
    "clock": "clk_rx",
    "clocks": [
     "clk_rx"
    ],
    "segments": [
     [
      "clk_rx",
      603
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      603
     ]
    ],
    "traced": 603,
    "end": "scan_out[4]",
    "latches": [],
    "recorded": 603,
    "first": "u_sched.u_pick_b.skip_near_q[37]$_DFF_PN0_",
    "last": "u_track_b.pending[32]$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 603,
     "measured": 603,
     "mismatches": 0,
     "bits": 263,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 5,
    "clock": "clk_rx+clk_pix_a",
    "clocks": [
     "clk_rx",
     "clk_pix_a"
    ],
    "segments": [
     [
      "clk_rx",
      242
     ],
     [
      "clk_pix_a",
      363
     ]
    ],
    "stitched": [
     [
      "clk_rx",
      242
     ],
     [
      "clk_pix_a",
      363
     ]
    ],
    "traced": 605,
    "end": "scan_out[5]",
    "latches": [
     [
      242,
      "scan_lockup_5_1"
     ]
    ],
    "recorded": 605,
    "first": "u_sched.u_pick_b.skip_far_q[7]$_DFF_PN0_",
    "last": "u_pix_a.gate_hold_q$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 605,
     "measured": 605,
     "mismatches": 0,
     "bits": 261,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 605,
     "measured": 605,
     "mismatches": 0,
     "bits": 261,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 605,
     "measured": 604,
     "mismatches": 139,
     "bits": 261,
     "verdict": "FAIL"
    },
    "result": "FAIL: skewed clocks 139 of 261 bits wrong, delay 604 matches"
   },
   {
    "chain": 6,
    "clock": "clk_pix_a+clk_pix_b",
    "clocks": [
     "clk_pix_a",
     "clk_pix_b"
    ],
    "segments": [
     [
      "clk_pix_a",
      164
     ],
     [
      "clk_pix_b",
      443
     ]
    ],
    "stitched": [
     [
      "clk_pix_a",
      164
     ],
     [
      "clk_pix_b",
      443
     ]
    ],
    "traced": 607,
    "end": "scan_out[6]",
    "latches": [
     [
      164,
      "scan_lockup_6_1"
     ]
    ],
    "recorded": 607,
    "first": "u_pix_a.u_unpack.rgb[20]$_DFF_PN0_",
    "last": "u_pix_b.u_unpack.read_black_q$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 607,
     "measured": 607,
     "mismatches": 0,
     "bits": 259,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 607,
     "measured": 607,
     "mismatches": 0,
     "bits": 259,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 607,
     "measured": 607,
     "mismatches": 0,
     "bits": 259,
     "verdict": "PASS"
    },
    "result": "pass"
   },
   {
    "chain": 7,
    "clock": "clk_pix_b+pclk+clk_ref",
    "clocks": [
     "clk_pix_b",
     "pclk",
     "clk_ref"
    ],
    "segments": [
     [
      "clk_pix_b",
      81
     ],
     [
      "pclk",
      460
     ],
     [
      "clk_ref",
      69
     ]
    ],
    "stitched": [
     [
      "clk_pix_b",
      81
     ],
     [
      "pclk",
      460
     ],
     [
      "clk_ref",
      69
     ]
    ],
    "traced": 610,
    "end": "scan_out[7]",
    "latches": [
     [
      81,
      "scan_lockup_7_1"
     ],
     [
      541,
      "scan_lockup_7_2"
     ]
    ],
    "recorded": 610,
    "first": "u_pix_b.u_unpack.data_q[30]$_DFFE_PN0P_",
    "last": "u_ref.g_mask_sync[2].u_sync.q$_DFF_PN0_",
    "spares": [],
    "together": {
     "expected": 610,
     "measured": 610,
     "mismatches": 0,
     "bits": 256,
     "verdict": "PASS"
    },
    "alone": {
     "expected": 610,
     "measured": 610,
     "mismatches": 0,
     "bits": 256,
     "verdict": "PASS"
    },
    "skewed": {
     "expected": 610,
     "measured": 610,
     "mismatches": 0,
     "bits": 256,
     "verdict": "PASS"
    },
    "result": "pass"
   }
  ],
  "passed": 7,
  "failed": 1,
  "build": "36",
  "runtime": "1",
  "fault": "the lockup latch of chain 5 after flop 242 (scan_lockup_5_1) had its GATE_N tied low, so it is always transparent",
  "unmet": "",
  "flow_log": "build/flow/logs/ihp-sg13g2/rosarno_drx/de/6_0_de.log",
  "spare_flops": 118
 }
}
