{"generated": "by tests/four_state/results.py from the logs of tests/four_state/run.sh, do not edit",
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
   "build": 3,
   "runs": 18
  },
  "result": {
   "verdict": "PASS",
   "control": 0,
   "data": 0,
   "checks": 4701,
   "uplink": 84,
   "active_a": 3224,
   "active_b": 1280,
   "first": ""
  },
  "fault": ""
 },
 "bad_netlist": {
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
   "build": 3,
   "runs": 17
  },
  "result": {
   "verdict": "FAIL",
   "control": 24293,
   "data": 82,
   "checks": 4697,
   "uplink": 84,
   "active_a": 0,
   "active_b": 1280,
   "first": "scan_out[5] is x at 2329 ns"
  },
  "fault": "the RESET_B pin of u_rst_pixa.stage2_q$_DFF_PN0_ was disconnected from net pixa_reset_in_n and left open"
 }
}
