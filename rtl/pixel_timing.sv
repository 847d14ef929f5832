// Display timing of a pixel engine: the x and y counters with their region
// flags, and the position snapshot for the rx side. The flags are registered
// from the counters' next values, so they describe the current x and y without
// a compare in the same cycle. While run is low the counters stay at zero, and
// the first cycle of run only loads the flags for position (0, 0).
module pixel_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [11:0] h_active,
  input  logic [11:0] h_total,
  input  logic [11:0] h_sync_start,
  input  logic [11:0] h_sync_end,
  input  logic [11:0] v_active,
  input  logic [11:0] v_total,
  input  logic [11:0] v_sync_start,
  input  logic [11:0] v_sync_end,
  input  logic        pos_req_toggle,
  output logic [1:0]  phase,
  output logic        h_visible,
  output logic        v_visible,
  output logic        h_sync,
  output logic        v_sync,
  output logic        frame_start,
  output logic        frame_top,
  output logic        pos_ack_toggle,
  output logic [11:0] pos_line,
  output logic [11:0] pos_pixel
);

  logic        started_q;
  logic [11:0] x_q;
  logic [11:0] y_q;
  logic [11:0] x_inc;
  logic [11:0] y_inc;
  logic        x_wrap;
  logic        y_wrap;
  logic [11:0] x_next;
  logic [11:0] y_next;
  logic        h_visible_q;
  logic        v_visible_q;
  logic        h_sync_q;
  logic        v_sync_q;
  logic        frame_start_q;
  logic        frame_top_q;

  // counters
  assign x_inc = x_q + 12'd1;
  assign y_inc = y_q + 12'd1;
  assign x_wrap = (x_inc == h_total);
  assign y_wrap = (y_inc == v_total);

  always_comb begin
    x_next = x_inc;
    y_next = y_q;
    if (x_wrap) begin
      x_next = '0;
      y_next = y_wrap ? '0 : y_inc;
    end
    if (!run || !started_q) begin
      x_next = '0;
      y_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      x_q <= '0;
      y_q <= '0;
    end else begin
      started_q <= run;
      x_q <= x_next;
      y_q <= y_next;
    end
  end

  // region flags for the next position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_visible_q <= 1'b0;
      v_visible_q <= 1'b0;
      h_sync_q <= 1'b0;
      v_sync_q <= 1'b0;
      frame_start_q <= 1'b0;
      frame_top_q <= 1'b0;
    end else if (!run) begin
      h_visible_q <= 1'b0;
      v_visible_q <= 1'b0;
      h_sync_q <= 1'b0;
      v_sync_q <= 1'b0;
      frame_start_q <= 1'b0;
      frame_top_q <= 1'b0;
    end else begin
      h_visible_q <= (x_next < h_active);
      v_visible_q <= (y_next < v_active);
      h_sync_q <= (x_next >= h_sync_start) && (x_next < h_sync_end);
      v_sync_q <= (y_next >= v_sync_start) && (y_next < v_sync_end);
      frame_start_q <= (x_next == '0) && (y_next == v_sync_start);
      frame_top_q <= (x_next == '0) && (y_next == '0);
    end
  end

  assign phase = x_q[1:0];
  assign h_visible = h_visible_q;
  assign v_visible = v_visible_q;
  assign h_sync = h_sync_q;
  assign v_sync = v_sync_q;
  assign frame_start = frame_start_q;
  assign frame_top = frame_top_q;

  // position snapshot
  logic pos_req_sync;
  logic pos_seen_q;
  logic pos_ack_q;
  logic [11:0] pos_line_q;
  logic [11:0] pos_pixel_q;

  sync_2ff u_pos_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pos_req_toggle),
    .q    (pos_req_sync)
  );

  // The ack follows one cycle after the capture, so the held position is
  // stable by the time the rx side sees the toggle change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_seen_q <= 1'b0;
      pos_ack_q <= 1'b0;
      pos_line_q <= '0;
      pos_pixel_q <= '0;
    end else begin
      pos_seen_q <= pos_req_sync;
      pos_ack_q <= pos_seen_q;
      if (pos_req_sync != pos_seen_q) begin
        pos_line_q <= y_q;
        pos_pixel_q <= x_q;
      end
    end
  end

  assign pos_ack_toggle = pos_ack_q;
  assign pos_line = pos_line_q;
  assign pos_pixel = pos_pixel_q;

endmodule
