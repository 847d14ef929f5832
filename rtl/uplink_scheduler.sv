// Uplink window of each superframe: the header, up to 33 retry requests for
// the pending slots of both streams, oldest first and alternating when both
// have one, then eight status words and fill. Picks run from cycle 1989 until
// the first cycle without a candidate, each pick is sent one cycle later, and
// the status words follow the last request.
module uplink_scheduler
  import drx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [10:0] sf_cycle,
  input  logic        sf_locked,
  input  logic        sf_burst_start,

  input  logic [63:0] pending_a,
  input  logic [15:0] base_a,
  input  logic [1:0]  state_a,
  input  logic [63:0] pending_b,
  input  logic [15:0] base_b,
  input  logic [1:0]  state_b,
  input  logic [11:0] pos_line_a,
  input  logic [11:0] pos_pixel_a,
  input  logic [11:0] pos_line_b,
  input  logic [11:0] pos_pixel_b,

  input  logic        dec_valid,
  input  logic        dec_last,
  input  logic        dec_bad,
  input  logic [2:0]  dec_fixed,

  output logic        req_valid_a,
  output logic [5:0]  req_slot_a,
  output logic        req_valid_b,
  output logic [5:0]  req_slot_b,
  output logic        pos_req,

  output logic [15:0] phy_tx_data,
  output logic        phy_tx_valid,
  output logic        ev_req_a,
  output logic        ev_req_b
);

  // superframe cycles, counted by the downlink word at the port
  localparam logic [10:0] POSITION_CYCLE = 11'd1899;
  localparam logic [10:0] CLEAR_CYCLE = 11'd1987;
  localparam logic [10:0] OPEN_CYCLE = 11'd1988;
  localparam logic [10:0] HEADER_CYCLE = 11'd1989;
  localparam logic [10:0] LAST_CYCLE = 11'd2030;
  localparam int MAX_REQUESTS = 33;

  logic        open_q;
  logic [5:0]  requests_q;
  logic        last_b_q;
  logic        pos_req_q;
  logic [15:0] tx_data_q;
  logic        tx_valid_q;
  logic [3:0]  status_index_q;
  logic [13:0] corrected_q;
  logic [13:0] uncorrectable_q;

  // per-stream pickers
  logic        clear;
  logic        any_a;
  logic        any_b;
  logic        take_a;
  logic        take_b;
  logic        pick_a_valid;
  logic        pick_b_valid;
  logic [12:0] seq_a;
  logic [12:0] seq_b;

  assign clear = !sf_locked || sf_cycle == CLEAR_CYCLE;
  assign take_a = open_q && any_a && (!any_b || last_b_q);
  assign take_b = open_q && any_b && (!any_a || !last_b_q);

  uplink_picker u_pick_a (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .open     (open_q),
    .pending  (pending_a),
    .base     (base_a),
    .take     (take_a),
    .any      (any_a),
    .req_valid(pick_a_valid),
    .req_slot (req_slot_a),
    .req_seq  (seq_a)
  );

  uplink_picker u_pick_b (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .open     (open_q),
    .pending  (pending_b),
    .base     (base_b),
    .take     (take_b),
    .any      (any_b),
    .req_valid(pick_b_valid),
    .req_slot (req_slot_b),
    .req_seq  (seq_b)
  );

  assign req_valid_a = pick_a_valid && sf_locked;
  assign req_valid_b = pick_b_valid && sf_locked;
  assign ev_req_a = req_valid_a;
  assign ev_req_b = req_valid_b;

  // pick phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      requests_q <= 6'd0;
      last_b_q <= 1'b1;
    end else if (!sf_locked) begin
      open_q <= 1'b0;
    end else if (sf_cycle == OPEN_CYCLE) begin
      open_q <= 1'b1;
      requests_q <= 6'd0;
      last_b_q <= 1'b1;
    end else if (open_q) begin
      if (!(take_a || take_b) || requests_q == 6'(MAX_REQUESTS - 1)) begin
        open_q <= 1'b0;
      end
      if (take_a || take_b) begin
        requests_q <= requests_q + 6'd1;
        last_b_q <= take_b;
      end
    end
  end

  // decoder results of the last burst
  logic [14:0] corrected_sum;

  assign corrected_sum = {1'b0, corrected_q} + {12'd0, dec_fixed};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_q <= 14'd0;
      uncorrectable_q <= 14'd0;
    end else if (sf_burst_start) begin
      corrected_q <= 14'd0;
      uncorrectable_q <= 14'd0;
    end else if (dec_valid && dec_last) begin
      corrected_q <= corrected_sum[14] ? 14'h3FFF : corrected_sum[13:0];
      if (dec_bad && uncorrectable_q != 14'h3FFF) begin
        uncorrectable_q <= uncorrectable_q + 14'd1;
      end
    end
  end

  // status words
  logic [13:0] status_field;

  always_comb begin
    case (status_index_q)
      4'd0: status_field = {state_a, base_a[11:0]};
      4'd1: status_field = {2'b00, pos_line_a};
      4'd2: status_field = {2'b00, pos_pixel_a};
      4'd3: status_field = {state_b, base_b[11:0]};
      4'd4: status_field = {2'b00, pos_line_b};
      4'd5: status_field = {2'b00, pos_pixel_b};
      4'd6: status_field = corrected_q;
      default: status_field = uncorrectable_q;
    endcase
  end

  // output registers
  logic in_window;

  assign in_window = sf_cycle > HEADER_CYCLE && sf_cycle <= LAST_CYCLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data_q <= 16'd0;
      tx_valid_q <= 1'b0;
      status_index_q <= 4'd0;
    end else if (sf_locked && sf_cycle == HEADER_CYCLE) begin
      tx_data_q <= UPLINK_HEADER;
      tx_valid_q <= 1'b1;
      status_index_q <= 4'd0;
    end else if (sf_locked && tx_valid_q && in_window) begin
      if (pick_a_valid) begin
        tx_data_q <= {2'b01, 1'b0, seq_a};
      end else if (pick_b_valid) begin
        tx_data_q <= {2'b01, 1'b1, seq_b};
      end else if (status_index_q != 4'd8) begin
        tx_data_q <= {2'b10, status_field};
        status_index_q <= status_index_q + 4'd1;
      end else begin
        tx_data_q <= 16'd0;
      end
    end else begin
      tx_data_q <= 16'd0;
      tx_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_req_q <= 1'b0;
    end else begin
      pos_req_q <= sf_locked && sf_cycle == POSITION_CYCLE;
    end
  end

  assign pos_req = pos_req_q;
  assign phy_tx_data = tx_data_q;
  assign phy_tx_valid = tx_valid_q;

endmodule
