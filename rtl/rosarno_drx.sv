// Rosarno-DRX display receiver, one flat level.
// The rx units find superframes, correct and file the containers and answer
// each burst on the uplink, and the two pixel engines read the stream FIFOs
// out to the panels. The reference monitor watches every clock and releases
// each domain's reset, and the APB bank holds configuration and counter
// copies. Crossings are plain wires here, and every receiving unit
// synchronizes its own inputs.
module rosarno_drx (
  // PHY downlink and uplink
  input  logic        clk_rx,
  input  logic [31:0] phy_rx_data,
  input  logic        phy_rx_valid,
  input  logic        phy_lock,
  output logic [15:0] phy_tx_data,
  output logic        phy_tx_valid,

  // display A
  input  logic        clk_pix_a,
  output logic [23:0] pa_rgb,
  output logic        pa_hsync,
  output logic        pa_vsync,
  output logic        pa_de,

  // display B
  input  logic        clk_pix_b,
  output logic [23:0] pb_rgb,
  output logic        pb_hsync,
  output logic        pb_vsync,
  output logic        pb_de,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // reference and system
  input  logic        clk_ref,
  input  logic        rst_n,
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import drx_pkg::*;

  // rx reset regions
  localparam int REGION_LINK = 0;
  localparam int REGION_DECODER = 1;
  localparam int REGION_PARSER = 2;
  localparam int REGION_TRACKER_A = 3;
  localparam int REGION_TRACKER_B = 4;
  localparam int REGION_SCHEDULER = 5;
  localparam int REGION_FIFO_WRITE = 6;
  localparam int REGION_COUNTERS = 7;
  localparam int REGIONS = 8;

  // resets
  logic               rst_ref_n;
  logic               rst_apb_n;
  logic               rst_rx_n;
  logic [REGIONS-1:0] rst_rx_region_n;
  logic               rst_pixa_n;
  logic               rst_pixb_n;
  logic               apb_reset_in_n;
  logic               rx_reset_in_n;
  logic               pixa_reset_in_n;
  logic               pixb_reset_in_n;
  logic               hold_rx_n;
  logic               hold_pixa_n;
  logic               hold_pixb_n;

  // clock activity
  logic [2:0] gray_rx;
  logic [2:0] gray_pixa;
  logic [2:0] gray_pixb;
  logic [2:0] gray_pclk;

  // reference monitor and APB
  logic [7:0]  ref_status;
  logic [3:0]  irq_status;
  logic [3:0]  irq_mask;
  logic        irq_clear_toggle;
  logic [3:0]  irq_clear_bits;
  logic        irq_clear_ack;

  // engine configuration
  logic        cfg_enable_a;
  logic [11:0] cfg_a_h_active;
  logic [11:0] cfg_a_h_total;
  logic [11:0] cfg_a_h_sync_start;
  logic [11:0] cfg_a_h_sync_end;
  logic [11:0] cfg_a_v_active;
  logic [11:0] cfg_a_v_total;
  logic [11:0] cfg_a_v_sync_start;
  logic [11:0] cfg_a_v_sync_end;
  logic        cfg_a_hsync_low;
  logic        cfg_a_vsync_low;
  logic        cfg_a_de_low;
  logic        cfg_enable_b;
  logic [11:0] cfg_b_h_active;
  logic [11:0] cfg_b_h_total;
  logic [11:0] cfg_b_h_sync_start;
  logic [11:0] cfg_b_h_sync_end;
  logic [11:0] cfg_b_v_active;
  logic [11:0] cfg_b_v_total;
  logic [11:0] cfg_b_v_sync_start;
  logic [11:0] cfg_b_v_sync_end;
  logic        cfg_b_hsync_low;
  logic        cfg_b_vsync_low;
  logic        cfg_b_de_low;

  // counter snapshots
  logic        snap_req_toggle_rx;
  logic        snap_ack_toggle_rx;
  logic [95:0] snap_data_rx;
  logic        snap_req_toggle_pixa;
  logic        snap_ack_toggle_pixa;
  logic [31:0] snap_data_pixa;
  logic        snap_req_toggle_pixb;
  logic        snap_ack_toggle_pixb;
  logic [31:0] snap_data_pixb;
  logic [5:0]  rx_inc_valid;
  logic [17:0] rx_inc_amount;

  // link front to decoder
  logic        cw_valid;
  logic [31:0] cw_data;
  logic        cw_first;
  logic        cw_last;
  logic [4:0]  cw_number;
  logic [10:0] sf_cycle;
  logic        sf_locked;
  logic        sf_burst_start;
  logic        sf_marker_found;
  logic        ev_marker_missed;

  // decoder to parser and scheduler
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic [4:0]  dec_number;
  logic        dec_bad;
  logic [2:0]  dec_fixed;
  logic        dec_done;

  // parser to trackers
  logic        hdr_valid;
  logic [15:0] hdr_first_a;
  logic [7:0]  hdr_count_a;
  logic [15:0] hdr_first_b;
  logic [7:0]  hdr_count_b;
  logic        burst_done;
  logic        q_valid_a;
  logic [15:0] q_seq_a;
  logic        q_frame_start_a;
  logic        q_accept_a;
  logic        q_valid_b;
  logic [15:0] q_seq_b;
  logic        q_frame_start_b;
  logic        q_accept_b;
  logic        mark_valid_a;
  logic [15:0] mark_seq_a;
  logic        mark_valid_b;
  logic [15:0] mark_seq_b;
  logic        ev_crc_error;

  // parser to FIFOs
  logic        wr_en_a;
  logic [10:0] wr_addr_a;
  logic [31:0] wr_data_a;
  logic        wr_en_b;
  logic [9:0]  wr_addr_b;
  logic [31:0] wr_data_b;
  logic        fifo_wr_en_a;
  logic        fifo_wr_en_b;

  // trackers and scheduler
  logic [W-1:0] pending_a;
  logic [15:0]  base_a;
  logic [1:0]   state_a;
  logic         req_valid_a;
  logic [5:0]   req_slot_a;
  logic [11:0]  pos_line_a;
  logic [11:0]  pos_pixel_a;
  logic [W-1:0] pending_b;
  logic [15:0]  base_b;
  logic [1:0]   state_b;
  logic         req_valid_b;
  logic [5:0]   req_slot_b;
  logic [11:0]  pos_line_b;
  logic [11:0]  pos_pixel_b;
  logic         pos_req;
  logic         ev_req_a;
  logic         ev_req_b;

  // tracker and pixel engine crossings
  logic         start_toggle_a;
  logic [5:0]   start_slot_a;
  logic [W-1:0] received_a;
  logic         rx_running_a;
  logic         pos_req_toggle_a;
  logic [7:0]   read_count_gray_a;
  logic         loaded_a;
  logic         active_a;
  logic         pos_ack_toggle_a;
  logic [11:0]  pos_line_pix_a;
  logic [11:0]  pos_pixel_pix_a;
  logic         start_toggle_b;
  logic [5:0]   start_slot_b;
  logic [W-1:0] received_b;
  logic         rx_running_b;
  logic         pos_req_toggle_b;
  logic [7:0]   read_count_gray_b;
  logic         loaded_b;
  logic         active_b;
  logic         pos_ack_toggle_b;
  logic [11:0]  pos_line_pix_b;
  logic [11:0]  pos_pixel_pix_b;

  // FIFO reads
  logic         rd_en_a;
  logic [10:0]  rd_addr_a;
  logic [31:0]  rd_data_a;
  logic         rd_en_b;
  logic [9:0]   rd_addr_b;
  logic [31:0]  rd_data_b;

  // pixel events
  logic         ev_black_a;
  logic         ev_frame_a;
  logic         ev_black_b;
  logic         ev_frame_b;

  // Scan chains are stitched after placement, so the outputs are tied low
  // until then.
  assign scan_out = 8'd0;

  // reset requests
  // In test mode every internal reset follows the rst_n pin, so the hold
  // registers and presetn are masked here and the synchronizers bypass.
  assign apb_reset_in_n = rst_n & (presetn | test_mode);
  assign rx_reset_in_n = rst_n & (hold_rx_n | test_mode);
  assign pixa_reset_in_n = rst_n & (hold_pixa_n | test_mode);
  assign pixb_reset_in_n = rst_n & (hold_pixb_n | test_mode);

  reset_sync u_rst_ref (
    .clk(clk_ref),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_ref_n)
  );

  reset_sync u_rst_apb (
    .clk(pclk),
    .rst_n_in(apb_reset_in_n),
    .test_mode(test_mode),
    .rst_n_out(rst_apb_n)
  );

  reset_sync u_rst_rx (
    .clk(clk_rx),
    .rst_n_in(rx_reset_in_n),
    .test_mode(test_mode),
    .rst_n_out(rst_rx_n)
  );

  reset_sync u_rst_pixa (
    .clk(clk_pix_a),
    .rst_n_in(pixa_reset_in_n),
    .test_mode(test_mode),
    .rst_n_out(rst_pixa_n)
  );

  reset_sync u_rst_pixb (
    .clk(clk_pix_b),
    .rst_n_in(pixb_reset_in_n),
    .test_mode(test_mode),
    .rst_n_out(rst_pixb_n)
  );

  reset_pipe #(.N(REGIONS)) u_rx_rstpipe (
    .clk(clk_rx),
    .rst_n_in(rst_rx_n),
    .test_mode(test_mode),
    .rst_n_out(rst_rx_region_n)
  );

  // clock activity counters
  clock_activity u_act_rx (
    .clk(clk_rx),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .gray(gray_rx)
  );

  clock_activity u_act_pixa (
    .clk(clk_pix_a),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .gray(gray_pixa)
  );

  clock_activity u_act_pixb (
    .clk(clk_pix_b),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .gray(gray_pixb)
  );

  clock_activity u_act_pclk (
    .clk(pclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .gray(gray_pclk)
  );

  // reference monitor
  ref_monitor u_ref (
    .clk(clk_ref),
    .rst_n(rst_ref_n),
    .gray_rx(gray_rx),
    .gray_pixa(gray_pixa),
    .gray_pixb(gray_pixb),
    .gray_pclk(gray_pclk),
    .phy_lock(phy_lock),
    .irq_mask(irq_mask),
    .irq_clear_toggle(irq_clear_toggle),
    .irq_clear_bits(irq_clear_bits),
    .irq_clear_ack(irq_clear_ack),
    .hold_rx_n(hold_rx_n),
    .hold_pixa_n(hold_pixa_n),
    .hold_pixb_n(hold_pixb_n),
    .status(ref_status),
    .irq_status(irq_status),
    .irq(irq)
  );

  // APB registers
  apb_regs u_apb (
    .pclk(pclk),
    .rst_n(rst_apb_n),
    .scan_en(scan_en),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .cfg_enable_a(cfg_enable_a),
    .cfg_a_h_active(cfg_a_h_active),
    .cfg_a_h_total(cfg_a_h_total),
    .cfg_a_h_sync_start(cfg_a_h_sync_start),
    .cfg_a_h_sync_end(cfg_a_h_sync_end),
    .cfg_a_v_active(cfg_a_v_active),
    .cfg_a_v_total(cfg_a_v_total),
    .cfg_a_v_sync_start(cfg_a_v_sync_start),
    .cfg_a_v_sync_end(cfg_a_v_sync_end),
    .cfg_a_hsync_low(cfg_a_hsync_low),
    .cfg_a_vsync_low(cfg_a_vsync_low),
    .cfg_a_de_low(cfg_a_de_low),
    .cfg_enable_b(cfg_enable_b),
    .cfg_b_h_active(cfg_b_h_active),
    .cfg_b_h_total(cfg_b_h_total),
    .cfg_b_h_sync_start(cfg_b_h_sync_start),
    .cfg_b_h_sync_end(cfg_b_h_sync_end),
    .cfg_b_v_active(cfg_b_v_active),
    .cfg_b_v_total(cfg_b_v_total),
    .cfg_b_v_sync_start(cfg_b_v_sync_start),
    .cfg_b_v_sync_end(cfg_b_v_sync_end),
    .cfg_b_hsync_low(cfg_b_hsync_low),
    .cfg_b_vsync_low(cfg_b_vsync_low),
    .cfg_b_de_low(cfg_b_de_low),
    .snap_req_toggle_rx(snap_req_toggle_rx),
    .snap_ack_toggle_rx(snap_ack_toggle_rx),
    .snap_data_rx(snap_data_rx),
    .snap_req_toggle_pixa(snap_req_toggle_pixa),
    .snap_ack_toggle_pixa(snap_ack_toggle_pixa),
    .snap_data_pixa(snap_data_pixa),
    .snap_req_toggle_pixb(snap_req_toggle_pixb),
    .snap_ack_toggle_pixb(snap_ack_toggle_pixb),
    .snap_data_pixb(snap_data_pixb),
    .ref_status(ref_status),
    .irq_status(irq_status),
    .irq_mask(irq_mask),
    .irq_clear_toggle(irq_clear_toggle),
    .irq_clear_bits(irq_clear_bits),
    .irq_clear_ack(irq_clear_ack)
  );

  // link front
  link_front u_link (
    .clk(clk_rx),
    .rst_n(rst_rx_region_n[REGION_LINK]),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_first(cw_first),
    .cw_last(cw_last),
    .cw_number(cw_number),
    .sf_cycle(sf_cycle),
    .sf_locked(sf_locked),
    .sf_burst_start(sf_burst_start),
    .sf_marker_found(sf_marker_found),
    .ev_marker_missed(ev_marker_missed)
  );

  // RS decoder
  rs_decoder u_rsdec (
    .clk(clk_rx),
    .rst_n(rst_rx_region_n[REGION_DECODER]),
    .scan_en(scan_en),
    .in_valid(cw_valid),
    .in_data(cw_data),
    .in_first(cw_first),
    .in_last(cw_last),
    .in_number(cw_number),
    .out_valid(dec_valid),
    .out_data(dec_data),
    .out_first(dec_first),
    .out_last(dec_last),
    .out_number(dec_number),
    .out_bad(dec_bad),
    .out_fixed(dec_fixed)
  );

  // container parser
  container_parser u_parser (
    .clk(clk_rx),
    .rst_n(rst_rx_region_n[REGION_PARSER]),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_number(dec_number),
    .dec_bad(dec_bad),
    .dec_fixed(dec_fixed),
    .marker_found(sf_marker_found),
    .hdr_valid(hdr_valid),
    .hdr_first_a(hdr_first_a),
    .hdr_count_a(hdr_count_a),
    .hdr_first_b(hdr_first_b),
    .hdr_count_b(hdr_count_b),
    .burst_done(burst_done),
    .q_valid_a(q_valid_a),
    .q_seq_a(q_seq_a),
    .q_frame_start_a(q_frame_start_a),
    .q_accept_a(q_accept_a),
    .q_valid_b(q_valid_b),
    .q_seq_b(q_seq_b),
    .q_frame_start_b(q_frame_start_b),
    .q_accept_b(q_accept_b),
    .mark_valid_a(mark_valid_a),
    .mark_seq_a(mark_seq_a),
    .mark_valid_b(mark_valid_b),
    .mark_seq_b(mark_seq_b),
    .wr_en_a(wr_en_a),
    .wr_addr_a(wr_addr_a),
    .wr_data_a(wr_data_a),
    .wr_en_b(wr_en_b),
    .wr_addr_b(wr_addr_b),
    .wr_data_b(wr_data_b),
    .ev_crc_error(ev_crc_error)
  );

  // sequence trackers
  seq_tracker #(.P(P_A)) u_track_a (
    .clk(clk_rx),
    .rst_n(rst_rx_region_n[REGION_TRACKER_A]),
    .scan_en(scan_en),
    .q_valid(q_valid_a),
    .q_seq(q_seq_a),
    .q_frame_start(q_frame_start_a),
    .q_accept(q_accept_a),
    .mark_valid(mark_valid_a),
    .mark_seq(mark_seq_a),
    .hdr_valid(hdr_valid),
    .hdr_first(hdr_first_a),
    .hdr_count(hdr_count_a),
    .burst_done(burst_done),
    .pending(pending_a),
    .base(base_a),
    .state(state_a),
    .req_valid(req_valid_a),
    .req_slot(req_slot_a),
    .pos_req(pos_req),
    .pos_line(pos_line_a),
    .pos_pixel(pos_pixel_a),
    .start_toggle(start_toggle_a),
    .start_slot(start_slot_a),
    .received(received_a),
    .rx_running(rx_running_a),
    .pos_req_toggle(pos_req_toggle_a),
    .read_count_gray(read_count_gray_a),
    .loaded(loaded_a),
    .active(active_a),
    .pos_ack_toggle(pos_ack_toggle_a),
    .pos_line_pix(pos_line_pix_a),
    .pos_pixel_pix(pos_pixel_pix_a)
  );

  seq_tracker #(.P(P_B)) u_track_b (
    .clk(clk_rx),
    .rst_n(rst_rx_region_n[REGION_TRACKER_B]),
    .scan_en(scan_en),
    .q_valid(q_valid_b),
    .q_seq(q_seq_b),
    .q_frame_start(q_frame_start_b),
    .q_accept(q_accept_b),
    .mark_valid(mark_valid_b),
    .mark_seq(mark_seq_b),
    .hdr_valid(hdr_valid),
    .hdr_first(hdr_first_b),
    .hdr_count(hdr_count_b),
    .burst_done(burst_done),
    .pending(pending_b),
    .base(base_b),
    .state(state_b),
    .req_valid(req_valid_b),
    .req_slot(req_slot_b),
    .pos_req(pos_req),
    .pos_line(pos_line_b),
    .pos_pixel(pos_pixel_b),
    .start_toggle(start_toggle_b),
    .start_slot(start_slot_b),
    .received(received_b),
    .rx_running(rx_running_b),
    .pos_req_toggle(pos_req_toggle_b),
    .read_count_gray(read_count_gray_b),
    .loaded(loaded_b),
    .active(active_b),
    .pos_ack_toggle(pos_ack_toggle_b),
    .pos_line_pix(pos_line_pix_b),
    .pos_pixel_pix(pos_pixel_pix_b)
  );

  // uplink scheduler
  uplink_scheduler u_sched (
    .clk(clk_rx),
    .rst_n(rst_rx_region_n[REGION_SCHEDULER]),
    .sf_cycle(sf_cycle),
    .sf_locked(sf_locked),
    .sf_burst_start(sf_burst_start),
    .pending_a(pending_a),
    .base_a(base_a),
    .state_a(state_a),
    .pending_b(pending_b),
    .base_b(base_b),
    .state_b(state_b),
    .pos_line_a(pos_line_a),
    .pos_pixel_a(pos_pixel_a),
    .pos_line_b(pos_line_b),
    .pos_pixel_b(pos_pixel_b),
    .dec_valid(dec_valid),
    .dec_last(dec_last),
    .dec_bad(dec_bad),
    .dec_fixed(dec_fixed),
    .req_valid_a(req_valid_a),
    .req_slot_a(req_slot_a),
    .req_valid_b(req_valid_b),
    .req_slot_b(req_slot_b),
    .pos_req(pos_req),
    .phy_tx_data(phy_tx_data),
    .phy_tx_valid(phy_tx_valid),
    .ev_req_a(ev_req_a),
    .ev_req_b(ev_req_b)
  );

  // stream FIFOs
  // The write port leaves reset with its own region, so a write can only
  // start on the edge where every rx region is released.
  assign fifo_wr_en_a = wr_en_a & rst_rx_region_n[REGION_FIFO_WRITE];
  assign fifo_wr_en_b = wr_en_b & rst_rx_region_n[REGION_FIFO_WRITE];

  stream_fifo #(.BANKS(4)) u_fifo_a (
    .wr_clk(clk_rx),
    .wr_en(fifo_wr_en_a),
    .wr_addr(wr_addr_a),
    .wr_data(wr_data_a),
    .rd_clk(clk_pix_a),
    .rd_en(rd_en_a),
    .rd_addr(rd_addr_a),
    .rd_data(rd_data_a)
  );

  stream_fifo #(.BANKS(2)) u_fifo_b (
    .wr_clk(clk_rx),
    .wr_en(fifo_wr_en_b),
    .wr_addr(wr_addr_b),
    .wr_data(wr_data_b),
    .rd_clk(clk_pix_b),
    .rd_en(rd_en_b),
    .rd_addr(rd_addr_b),
    .rd_data(rd_data_b)
  );

  // pixel engines
  pixel_engine #(.P(P_A), .BANKS(4)) u_pix_a (
    .clk(clk_pix_a),
    .rst_n(rst_pixa_n),
    .scan_en(scan_en),
    .cfg_enable(cfg_enable_a),
    .cfg_h_active(cfg_a_h_active),
    .cfg_h_total(cfg_a_h_total),
    .cfg_h_sync_start(cfg_a_h_sync_start),
    .cfg_h_sync_end(cfg_a_h_sync_end),
    .cfg_v_active(cfg_a_v_active),
    .cfg_v_total(cfg_a_v_total),
    .cfg_v_sync_start(cfg_a_v_sync_start),
    .cfg_v_sync_end(cfg_a_v_sync_end),
    .cfg_hsync_low(cfg_a_hsync_low),
    .cfg_vsync_low(cfg_a_vsync_low),
    .cfg_de_low(cfg_a_de_low),
    .start_toggle(start_toggle_a),
    .start_slot(start_slot_a),
    .received(received_a),
    .rx_running(rx_running_a),
    .pos_req_toggle(pos_req_toggle_a),
    .read_count_gray(read_count_gray_a),
    .loaded(loaded_a),
    .active(active_a),
    .pos_ack_toggle(pos_ack_toggle_a),
    .pos_line(pos_line_pix_a),
    .pos_pixel(pos_pixel_pix_a),
    .rd_en(rd_en_a),
    .rd_addr(rd_addr_a),
    .rd_data(rd_data_a),
    .rgb(pa_rgb),
    .hsync(pa_hsync),
    .vsync(pa_vsync),
    .de(pa_de),
    .ev_black(ev_black_a),
    .ev_frame(ev_frame_a)
  );

  pixel_engine #(.P(P_B), .BANKS(2)) u_pix_b (
    .clk(clk_pix_b),
    .rst_n(rst_pixb_n),
    .scan_en(scan_en),
    .cfg_enable(cfg_enable_b),
    .cfg_h_active(cfg_b_h_active),
    .cfg_h_total(cfg_b_h_total),
    .cfg_h_sync_start(cfg_b_h_sync_start),
    .cfg_h_sync_end(cfg_b_h_sync_end),
    .cfg_v_active(cfg_b_v_active),
    .cfg_v_total(cfg_b_v_total),
    .cfg_v_sync_start(cfg_b_v_sync_start),
    .cfg_v_sync_end(cfg_b_v_sync_end),
    .cfg_hsync_low(cfg_b_hsync_low),
    .cfg_vsync_low(cfg_b_vsync_low),
    .cfg_de_low(cfg_b_de_low),
    .start_toggle(start_toggle_b),
    .start_slot(start_slot_b),
    .received(received_b),
    .rx_running(rx_running_b),
    .pos_req_toggle(pos_req_toggle_b),
    .read_count_gray(read_count_gray_b),
    .loaded(loaded_b),
    .active(active_b),
    .pos_ack_toggle(pos_ack_toggle_b),
    .pos_line(pos_line_pix_b),
    .pos_pixel(pos_pixel_pix_b),
    .rd_en(rd_en_b),
    .rd_addr(rd_addr_b),
    .rd_data(rd_data_b),
    .rgb(pb_rgb),
    .hsync(pb_hsync),
    .vsync(pb_vsync),
    .de(pb_de),
    .ev_black(ev_black_b),
    .ev_frame(ev_frame_b)
  );

  // event counters
  assign dec_done = dec_valid & dec_last;

  assign rx_inc_valid[0] = dec_done & ~dec_bad & (|dec_fixed);
  assign rx_inc_valid[1] = dec_done & dec_bad;
  assign rx_inc_valid[2] = ev_crc_error;
  assign rx_inc_valid[3] = ev_req_a;
  assign rx_inc_valid[4] = ev_req_b;
  assign rx_inc_valid[5] = ev_marker_missed;
  assign rx_inc_amount = {3'd1, 3'd1, 3'd1, 3'd1, 3'd1, dec_fixed};

  counter_bank #(.N(6)) u_cnt_rx (
    .clk(clk_rx),
    .rst_n(rst_rx_region_n[REGION_COUNTERS]),
    .scan_en(scan_en),
    .inc_valid(rx_inc_valid),
    .inc_amount(rx_inc_amount),
    .snap_req_toggle(snap_req_toggle_rx),
    .snap_ack_toggle(snap_ack_toggle_rx),
    .snap_data(snap_data_rx)
  );

  counter_bank #(.N(2)) u_cnt_pixa (
    .clk(clk_pix_a),
    .rst_n(rst_pixa_n),
    .scan_en(scan_en),
    .inc_valid({ev_frame_a, ev_black_a}),
    .inc_amount({3'd1, 3'd1}),
    .snap_req_toggle(snap_req_toggle_pixa),
    .snap_ack_toggle(snap_ack_toggle_pixa),
    .snap_data(snap_data_pixa)
  );

  counter_bank #(.N(2)) u_cnt_pixb (
    .clk(clk_pix_b),
    .rst_n(rst_pixb_n),
    .scan_en(scan_en),
    .inc_valid({ev_frame_b, ev_black_b}),
    .inc_amount({3'd1, 3'd1}),
    .snap_req_toggle(snap_req_toggle_pixb),
    .snap_ack_toggle(snap_ack_toggle_pixb),
    .snap_data(snap_data_pixb)
  );

endmodule
