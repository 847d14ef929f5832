{"generated": "by tests/stop_restart/results.py from the run logs of tests/stop_restart/run.sh, do not edit",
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
  "times": {
   "build": 43,
   "runs": 23,
   "jobs": 4
  },
  "cases": [
   {
    "clock": "clk_rx",
    "phase": 0,
    "stop_ns": "200000.000",
    "release": "18",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 1,
    "stop_ns": "200002.625",
    "release": "16",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 2,
    "stop_ns": "200005.250",
    "release": "19",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 3,
    "stop_ns": "200007.875",
    "release": "17",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 4,
    "stop_ns": "200010.500",
    "release": "16",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 5,
    "stop_ns": "200013.125",
    "release": "19",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 6,
    "stop_ns": "200015.750",
    "release": "17",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 7,
    "stop_ns": "200018.375",
    "release": "20",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 8,
    "stop_ns": "200021.000",
    "release": "18",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 9,
    "stop_ns": "200023.625",
    "release": "16",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 10,
    "stop_ns": "200026.250",
    "release": "19",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 11,
    "stop_ns": "200028.875",
    "release": "17",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 12,
    "stop_ns": "200031.500",
    "release": "16",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 13,
    "stop_ns": "200034.125",
    "release": "19",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 14,
    "stop_ns": "200036.750",
    "release": "17",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_rx",
    "phase": 15,
    "stop_ns": "200039.375",
    "release": "20",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 0,
    "stop_ns": "200000.000",
    "release": "13",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 1,
    "stop_ns": "200002.625",
    "release": "11",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 2,
    "stop_ns": "200005.250",
    "release": "14",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 3,
    "stop_ns": "200007.875",
    "release": "12",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 4,
    "stop_ns": "200010.500",
    "release": "11",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 5,
    "stop_ns": "200013.125",
    "release": "13",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 6,
    "stop_ns": "200015.750",
    "release": "12",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 7,
    "stop_ns": "200018.375",
    "release": "14",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 8,
    "stop_ns": "200021.000",
    "release": "13",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 9,
    "stop_ns": "200023.625",
    "release": "11",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 10,
    "stop_ns": "200026.250",
    "release": "14",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 11,
    "stop_ns": "200028.875",
    "release": "12",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 12,
    "stop_ns": "200031.500",
    "release": "11",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 13,
    "stop_ns": "200034.125",
    "release": "13",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 14,
    "stop_ns": "200036.750",
    "release": "12",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_a",
    "phase": 15,
    "stop_ns": "200039.375",
    "release": "14",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 0,
    "stop_ns": "200000.000",
    "release": "7",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 1,
    "stop_ns": "200002.625",
    "release": "7",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 2,
    "stop_ns": "200005.250",
    "release": "8",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 3,
    "stop_ns": "200007.875",
    "release": "7",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 4,
    "stop_ns": "200010.500",
    "release": "6",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 5,
    "stop_ns": "200013.125",
    "release": "7",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 6,
    "stop_ns": "200015.750",
    "release": "7",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 7,
    "stop_ns": "200018.375",
    "release": "8",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 8,
    "stop_ns": "200021.000",
    "release": "7",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 9,
    "stop_ns": "200023.625",
    "release": "7",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 10,
    "stop_ns": "200026.250",
    "release": "8",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 11,
    "stop_ns": "200028.875",
    "release": "7",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 12,
    "stop_ns": "200031.500",
    "release": "6",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 13,
    "stop_ns": "200034.125",
    "release": "7",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 14,
    "stop_ns": "200036.750",
    "release": "7",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "clk_pix_b",
    "phase": 15,
    "stop_ns": "200039.375",
    "release": "8",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 0,
    "stop_ns": "200000.000",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 1,
    "stop_ns": "200002.625",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 2,
    "stop_ns": "200005.250",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 3,
    "stop_ns": "200007.875",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 4,
    "stop_ns": "200010.500",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 5,
    "stop_ns": "200013.125",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 6,
    "stop_ns": "200015.750",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 7,
    "stop_ns": "200018.375",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 8,
    "stop_ns": "200021.000",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 9,
    "stop_ns": "200023.625",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 10,
    "stop_ns": "200026.250",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 11,
    "stop_ns": "200028.875",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 12,
    "stop_ns": "200031.500",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 13,
    "stop_ns": "200034.125",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 14,
    "stop_ns": "200036.750",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   },
   {
    "clock": "pclk",
    "phase": 15,
    "stop_ns": "200039.375",
    "release": "none",
    "undisturbed": "yes",
    "lost": "0",
    "duplicated": "0",
    "verdict": "PASS",
    "notes": ""
   }
  ],
  "fault": {
   "clock": "clk_pix_a",
   "phase": 5,
   "stop_ns": "200013.125",
   "release": "13",
   "undisturbed": "no",
   "lost": "192",
   "duplicated": "0",
   "verdict": "FAIL",
   "notes": "panel B at x 1462 y 1 de/hsync/vsync 000, expected 001"
  }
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
  "times": {
   "build": 44,
   "runs": 1,
   "jobs": 4
  },
  "cut": "the RESET_B pin of u_rst_pixa.stage2_q$_DFF_PN0_ was disconnected from net pixa_reset_in_n and tied to 1'b1",
  "fault": {
   "clock": "clk_pix_a",
   "phase": 0,
   "stop_ns": "200000.000",
   "release": "13",
   "undisturbed": "no",
   "lost": "0",
   "duplicated": "0",
   "verdict": "FAIL",
   "notes": "clk_pix_a domain not in reset at the restart"
  }
 }
}
