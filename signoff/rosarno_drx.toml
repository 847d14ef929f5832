include = ["signoff/rosarno_drx.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/rosarno_drx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rosarno_drx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rosarno_drx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL has the scan ports with outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes into the next clock domain, transparent while the launching clock is low"
