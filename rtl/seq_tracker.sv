// Sequence tracker of one stream. We keep the window base r, which follows
// the pixel engine's count of finished containers, the next-expected number h
// and, per slot, a received flag and a request count. The parser asks whether
// to file each container and marks it after its CRC check, and the uplink
// scheduler reads the registered pending flags and reports every request sent.
module seq_tracker
  import drx_pkg::*;
#(
  parameter int P = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        q_valid,
  input  logic [15:0] q_seq,
  input  logic        q_frame_start,
  output logic        q_accept,
  input  logic        mark_valid,
  input  logic [15:0] mark_seq,
  input  logic        hdr_valid,
  input  logic [15:0] hdr_first,
  input  logic [7:0]  hdr_count,
  input  logic        burst_done,

  output logic [63:0] pending,
  output logic [15:0] base,
  output logic [1:0]  state,
  input  logic        req_valid,
  input  logic [5:0]  req_slot,

  input  logic        pos_req,
  output logic [11:0] pos_line,
  output logic [11:0] pos_pixel,

  output logic        start_toggle,
  output logic [5:0]  start_slot,
  output logic [63:0] received,
  output logic        rx_running,
  output logic        pos_req_toggle,
  input  logic [7:0]  read_count_gray,
  input  logic        loaded,
  input  logic        active,
  input  logic        pos_ack_toggle,
  input  logic [11:0] pos_line_pix,
  input  logic [11:0] pos_pixel_pix
);

  localparam int BANKS = 8;
  localparam int BANK_SLOTS = W / BANKS;

  // An accepted container keeps its slot busy until its CRC check is done, at
  // most P + 1 words plus codeword gaps and the parser latency after the
  // header. A duplicate behind it would otherwise be accepted before the mark.
  localparam int BUSY_CYCLES = P + 32;

  // crossings from the pixel domain
  logic [7:0] count_gray_sync;
  logic       active_sync;
  logic       loaded_sync;
  logic       pos_ack_sync;

  for (genvar index = 0; index < 8; index++) begin : g_count_sync
    sync_2ff u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (read_count_gray[index]),
      .q    (count_gray_sync[index])
    );
  end

  sync_2ff u_active_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (active),
    .q    (active_sync)
  );

  sync_2ff u_loaded_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (loaded),
    .q    (loaded_sync)
  );

  sync_2ff u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pos_ack_toggle),
    .q    (pos_ack_sync)
  );

  // Gray count to binary
  logic [7:0] count_bin;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      count_bin[index] = ^(count_gray_sync >> index);
    end
  end

  // registers
  stream_state_t state_q;
  logic [15:0]   base_q;
  logic [15:0]   expected_q;
  logic [7:0]    count_q;
  logic [7:0]    count_prev_q;
  logic [7:0]    advance_q;
  logic [15:0]   span_valid_q;
  logic [5:0]    pending_base_q;
  logic [15:0]   end_offset_q;
  logic          loaded_seen_q;
  logic          hdr_seen_q;
  logic [15:0]   hdr_end_q;
  logic          busy_q;
  logic [5:0]    busy_slot_q;
  logic [6:0]    busy_timer_q;
  logic [63:0]   pending_q;
  logic          start_toggle_q;
  logic [5:0]    start_slot_q;
  logic          rx_running_q;
  logic          pos_req_toggle_q;
  logic          pos_ack_prev_q;
  logic [11:0]   pos_line_q;
  logic [11:0]   pos_pixel_q;

  logic [63:0] received_flags;
  logic [1:0]  request_count [W];

  logic running;
  logic waiting;
  logic flush;

  assign running = state_q == STREAM_RUNNING;
  assign waiting = state_q == STREAM_WAITING;
  assign flush = !active_sync && state_q != STREAM_DOWN;

  // offsets from the base
  logic [7:0]  advance;
  logic [15:0] query_offset;
  logic [15:0] mark_offset;
  logic [15:0] span;
  logic [15:0] span_valid;
  logic [15:0] end_offset;

  assign advance = advance_q;
  assign query_offset = q_seq - base_q;
  assign mark_offset = mark_seq - base_q;
  assign span = expected_q - base_q;
  assign end_offset = hdr_end_q - base_q;

  // h behind r counts as no missing slot until h catches up
  assign span_valid = span[15] ? 16'd0 : span;

  // header end ahead of h, from the registered pair
  logic end_ahead;

  assign end_ahead = !end_offset_q[15] && end_offset_q > span_valid_q;

  // acceptance query
  logic query_in_window;
  logic query_above_read;
  logic query_free;

  assign query_in_window = query_offset[15:6] == 10'd0;
  assign query_above_read = !loaded_seen_q || query_offset[5:1] != 5'd0;
  assign query_free = !received_flags[q_seq[5:0]] && !(busy_q && busy_slot_q == q_seq[5:0]);

  always_comb begin
    q_accept = 1'b0;
    if (q_valid && waiting) begin
      q_accept = q_frame_start;
    end else if (q_valid && running) begin
      q_accept = query_in_window && query_above_read && query_free;
    end
  end

  // CRC mark re-checks the base
  logic mark_ok;

  assign mark_ok = running && mark_valid && mark_offset[15:6] == 10'd0;

  // slot banks
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_clk;
  logic [63:0]      slot_pending;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_enable[bank] = flush
      || (running && advance != 8'd0)
      || (mark_ok && mark_seq[5:3] == bank)
      || (running && req_valid && req_slot[5:3] == bank);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .test_enable(scan_en),
      .gclk       (bank_clk[bank])
    );

    for (genvar lane = 0; lane < BANK_SLOTS; lane++) begin : g_slot
      localparam int SLOT = bank * BANK_SLOTS + lane;

      logic [5:0] offset;
      logic       passed;
      logic       arrive;
      logic       request;

      assign offset = 6'(SLOT) - base_q[5:0];
      assign passed = running && (advance[7:6] != 2'd0 || offset < advance[5:0]);
      assign arrive = mark_ok && mark_seq[5:0] == 6'(SLOT);
      assign request = running && req_valid && req_slot == 6'(SLOT);

      tracker_slot u_slot (
        .clk     (bank_clk[bank]),
        .rst_n   (rst_n),
        .clear   (flush || passed),
        .arrive  (arrive),
        .request (request),
        .received(received_flags[SLOT]),
        .count   (request_count[SLOT])
      );

      // Missing, at or above the acceptance bound, requested less than
      // twice. Before the engine has loaded S the bound is the base itself,
      // so a frame-start container that failed its CRC is still requested.
      // Base and span are taken from the previous cycle as a pair, which
      // keeps the compare off the base adder; the flags are current.
      logic [5:0] pending_offset;

      assign pending_offset = 6'(SLOT) - pending_base_q;

      assign slot_pending[SLOT] = running
        && (!loaded_seen_q || pending_offset[5:1] != 5'd0)
        && (span_valid_q[15:6] != 10'd0 || pending_offset < span_valid_q[5:0])
        && !received_flags[SLOT]
        && !request_count[SLOT][1];
    end
  end

  // stream state, base and next-expected number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STREAM_DOWN;
      base_q <= 16'd0;
      expected_q <= 16'd0;
      start_toggle_q <= 1'b0;
      start_slot_q <= 6'd0;
    end else if (!active_sync) begin
      state_q <= STREAM_DOWN;
      base_q <= 16'd0;
      expected_q <= 16'd0;
    end else if (state_q == STREAM_DOWN) begin
      state_q <= STREAM_WAITING;
    end else if (waiting) begin
      if (q_accept) begin
        state_q <= STREAM_RUNNING;
        base_q <= q_seq;
        expected_q <= q_seq + 16'd1;
        start_toggle_q <= !start_toggle_q;
        start_slot_q <= q_seq[5:0];
      end
    end else begin
      base_q <= base_q + {8'd0, advance};
      if (burst_done && hdr_seen_q && end_ahead) begin
        expected_q <= hdr_end_q;
      end else if (span[15]) begin
        expected_q <= base_q;
      end
    end
  end

  // The display count is decoded, differenced and added in three stages.
  // Together with the synchronizer, r lags the display by five cycles, well
  // inside the time the display takes for one container.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 8'd0;
      count_prev_q <= 8'd0;
      advance_q <= 8'd0;
      span_valid_q <= 16'd0;
      pending_base_q <= 6'd0;
      end_offset_q <= 16'd0;
      loaded_seen_q <= 1'b0;
      pending_q <= 64'd0;
      rx_running_q <= 1'b0;
    end else begin
      count_q <= count_bin;
      count_prev_q <= count_q;
      advance_q <= running ? count_q - count_prev_q : 8'd0;
      span_valid_q <= span_valid;
      pending_base_q <= base_q[5:0];
      end_offset_q <= end_offset;
      loaded_seen_q <= running && active_sync && (loaded_seen_q || loaded_sync);
      pending_q <= slot_pending;
      rx_running_q <= running;
    end
  end

  // Superframe header of the current burst, which the parser gives at the
  // end of the burst's last codeword, two cycles or more before it reports
  // the burst done. It is kept whatever the stream
  // does, because a stream that goes down and starts again inside the burst
  // still takes h from it at burst done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_seen_q <= 1'b0;
      hdr_end_q <= 16'd0;
    end else if (hdr_valid) begin
      hdr_seen_q <= 1'b1;
      hdr_end_q <= hdr_first + {8'd0, hdr_count};
    end else if (burst_done) begin
      hdr_seen_q <= 1'b0;
    end
  end

  // slot busy until the CRC check of its container
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      busy_slot_q <= 6'd0;
      busy_timer_q <= 7'd0;
    end else if (!active_sync) begin
      busy_q <= 1'b0;
    end else if (q_accept) begin
      busy_q <= 1'b1;
      busy_slot_q <= q_seq[5:0];
      busy_timer_q <= 7'(BUSY_CYCLES - 1);
    end else if (busy_q) begin
      if ((mark_valid && mark_seq[5:0] == busy_slot_q) || busy_timer_q == 7'd0) begin
        busy_q <= 1'b0;
      end
      busy_timer_q <= busy_timer_q - 7'd1;
    end
  end

  // display position snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_req_toggle_q <= 1'b0;
      pos_ack_prev_q <= 1'b0;
      pos_line_q <= 12'd0;
      pos_pixel_q <= 12'd0;
    end else begin
      pos_req_toggle_q <= pos_req_toggle_q ^ pos_req;
      pos_ack_prev_q <= pos_ack_sync;
      if (pos_ack_sync != pos_ack_prev_q) begin
        pos_line_q <= pos_line_pix;
        pos_pixel_q <= pos_pixel_pix;
      end
    end
  end

  assign pending = pending_q;
  assign base = base_q;
  assign state = state_q;
  assign pos_line = pos_line_q;
  assign pos_pixel = pos_pixel_q;
  assign start_toggle = start_toggle_q;
  assign start_slot = start_slot_q;
  assign received = received_flags;
  assign rx_running = rx_running_q;
  assign pos_req_toggle = pos_req_toggle_q;

endmodule
