include = ["signoff/rosarno_drx.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/rosarno_drx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rosarno_drx/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rosarno_drx/eco/6_final.gds"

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

# scan ports in shift, at the tester timing of the integration notes: scan_in
# changes 15 to 25 ns and scan_out is strobed 33 to 37 ns after the rising
# edge of the 40 ns shift clock
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [15.0, 25.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [3.0, 7.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes into the next clock domain, transparent while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["apb_rdata[29]"]
reason = "bit 29 is zero in every register, ID (32'h5244_5803) included, so the read data ties it low"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are whole 32-bit words, so the byte address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]"]
reason = "no register has a writable field in bits 15:12 or 30:28. The timing registers take 11:0 and 27:16, the sync registers bit 31 as well, CTRL, IRQ_STATUS and IRQ_MASK use bits 3:0 at most, and a SNAPSHOT write ignores its value"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "block and APB resets, asserted asynchronously and released through each domain's two-flop reset synchronizer, which test mode bypasses"

[[crossing]]
scheme = "reset"
from = ["u_ref.hold_*_n"]
modes = ["func"]
reason = "the sequencer's holds from the ref domain, joined with rst_n ahead of the rx, pixa and pixb reset synchronizers"

# asynchronous and static inputs
[[crossing]]
scheme = "synchroniser"
from = ["phy_lock"]
reason = "asynchronous PHY lock level, two flops in the ref domain"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test inputs, held at 0 in functional use and changed only when the block enters or leaves test"

# clock watch
[[crossing]]
scheme = "synchroniser"
from = ["u_act_*.gray*", "u_ref.g_gray_sync[*].u_sync.d"]
reason = "free-running 3-bit Gray counts of CLK_RX, CLK_PIXA, CLK_PIXB and PCLK, two flops a bit in the ref domain. Bits 1 and 2 of each count keep only their output net's name"

# ref and apb
[[crossing]]
scheme = "synchroniser"
from = ["u_ref.status", "u_ref.running_q", "u_ref.u_lock_sync.q", "u_ref.irq_status"]
reason = "independent status and interrupt levels of the ref domain, each on its own two-flop synchronizer in the apb domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.irq_mask"]
reason = "interrupt mask bits, each on its own two-flop synchronizer in the ref domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.irq_clear_toggle", "u_ref.irq_clear_ack"]
reason = "interrupt clear request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_apb.irq_clear_bits"]
gated_by = ["u_ref.u_clear_sync"]
reason = "clear bits, held by the apb side until the acknowledge returns and taken only on a change of the synchronized clear toggle"

# counter snapshots
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_snap_*.snap_req_toggle", "u_cnt_*.snap_ack_toggle"]
reason = "counter snapshot request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_cnt_*.snap_data"]
gated_by = ["u_apb.u_snap_*.u_ack_sync"]
reason = "snapshot registers, held until the next request and copied on the apb side's gated clock only when the synchronized acknowledge toggle reaches the request"

# pixel engine configuration
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_q"]
reason = "stream enables, one bit on a two-flop synchronizer in each pixel engine"

[[crossing]]
scheme = "qualified"
from = ["u_apb.*_htiming_q", "u_apb.*_hsync_q", "u_apb.*_vtiming_q", "u_apb.*_vsync_q", "u_apb.cfg_*_hsync_low", "u_apb.cfg_*_vsync_low", "u_apb.cfg_*_de_low"]
gated_by = ["u_pix_*.u_enable_sync"]
reason = "stream timing, sync and data-enable polarity, copied by the engine only on the rise of its synchronized enable. Software writes them while the stream is disabled, and a polarity written while it runs waits for the next rise"

# trackers and pixel engines
[[crossing]]
scheme = "synchroniser"
from = ["u_pix_*.active", "u_pix_*.u_fetch.loaded", "u_pix_*.u_timing.pos_ack_toggle"]
reason = "engine active and loaded levels, and the position acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_pix_*.u_fetch.read_count_gray"]
reason = "8-bit Gray count of finished containers, registered from the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_track_*.rx_running", "u_track_*.start_toggle", "u_track_*.pos_req_toggle"]
reason = "stream running level, start toggle and position request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_track_*.g_bank[*].g_slot[*].u_slot.received"]
reason = "received flag of each slot, on its own two-flop synchronizer. The engine samples a slot's flag once, as it begins that container"

[[crossing]]
scheme = "qualified"
from = ["u_track_*.start_slot"]
gated_by = ["u_pix_*.u_fetch.u_start_sync"]
reason = "start slot, set with the start toggle and held until the next start, taken when the synchronized toggle, delayed by two more flops, shows the change"

[[crossing]]
scheme = "qualified"
from = ["u_pix_*.u_timing.pos_line", "u_pix_*.u_timing.pos_pixel"]
gated_by = ["u_track_*.u_ack_sync"]
reason = "display position, captured a cycle ahead of the acknowledge toggle and held until the next request, taken on a change of the synchronized toggle"

# Margins kept from release 1.4 on: power at most 44.0 mW at the workload
# (release 1.3 read 43.398), and setup and hold at least release 1.1's
# figures.
[[goal]]
figure = "power_mw"
max = 44.0

[[goal]]
figure = "setup_slack_ns"
min = 0.078

[[goal]]
figure = "hold_slack_ns"
min = 0.024
