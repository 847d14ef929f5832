// Superframe aligner and descrambler of the downlink.
// The last three PHY words are searched for the sync marker at every byte
// rotation. Two markers at the same rotation 2,048 cycles apart lock the
// superframe timing, which then free-runs until the marker has been missed at
// its place four times in a row. While locked, every burst is realigned, its
// data words are descrambled, and its 31 codewords go to the decoder. A flag
// that says whether the burst's marker was found at its place is held until
// the next burst starts.
module link_front
  import drx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] phy_rx_data,
  input  logic        phy_rx_valid,
  output logic        cw_valid,
  output logic [31:0] cw_data,
  output logic        cw_first,
  output logic        cw_last,
  output logic [4:0]  cw_number,
  output logic [10:0] sf_cycle,
  output logic        sf_locked,
  output logic        sf_burst_start,
  output logic        sf_marker_found,
  output logic        ev_marker_missed
);

  // A marker whose first word was on the port in cycle 0 shows in hit_q in
  // cycle 4, and burst word 2 is realigned in cycle 5.
  localparam logic [10:0] MARKER_CYCLE = 11'd4;
  localparam logic [10:0] BURST_CYCLE = 11'd5;
  localparam logic [30:0] SCRAMBLER_SEED = 31'h7FFF_FFFF;
  localparam int LAST_CODEWORD = 30;
  localparam int LAST_DATA_WORD = 57;
  localparam int LAST_WORD = 59;

  // PHY input registers and word history
  logic [31:0] phy_data_q;
  logic        phy_valid_q;
  logic [31:0] word1_q;
  logic [31:0] word2_q;
  logic        valid1_q;
  logic        valid2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_data_q <= '0;
      phy_valid_q <= 1'b0;
      word1_q <= '0;
      word2_q <= '0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      phy_data_q <= phy_rx_data;
      phy_valid_q <= phy_rx_valid;
      word1_q <= phy_data_q;
      word2_q <= word1_q;
      valid1_q <= phy_valid_q;
      valid2_q <= valid1_q;
    end
  end

  // marker search
  logic [3:0] hit;
  logic [3:0] hit_q;

  marker_search u_search (
    .window({word2_q, word1_q, phy_data_q}),
    .window_valid({valid2_q, valid1_q, phy_valid_q}),
    .hit(hit)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= hit;
    end
  end

  // lock state
  logic [10:0] cycle_q;
  logic        locked_q;
  logic        candidate_q;
  logic [1:0]  rotation_q;
  logic [1:0]  missed_q;
  logic        burst_start_q;
  logic        marker_found_q;
  logic        marker_missed_q;

  logic        at_place;
  logic        expected_hit;
  logic        any_hit;
  logic [1:0]  first_rotation;
  logic        start;

  assign at_place = cycle_q == MARKER_CYCLE;
  assign expected_hit = hit_q[rotation_q];
  assign any_hit = |hit_q;

  always_comb begin
    first_rotation = 2'd3;
    for (int r = 2; r >= 0; r--) begin
      if (hit_q[r]) begin
        first_rotation = 2'(r);
      end
    end
  end

  // A burst runs at every expected place while locked, including the one
  // that completes the lock and the first three misses.
  assign start = at_place & (locked_q ? (expected_hit | (missed_q != 2'd3)) : (candidate_q & expected_hit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
      locked_q <= 1'b0;
      candidate_q <= 1'b0;
      rotation_q <= '0;
      missed_q <= '0;
      burst_start_q <= 1'b0;
      marker_found_q <= 1'b0;
      marker_missed_q <= 1'b0;
    end else begin
      cycle_q <= cycle_q + 11'd1;
      burst_start_q <= 1'b0;
      marker_missed_q <= 1'b0;
      if (start) begin
        marker_found_q <= expected_hit;
      end
      if (locked_q) begin
        if (at_place) begin
          if (expected_hit) begin
            missed_q <= '0;
            burst_start_q <= 1'b1;
          end else begin
            marker_missed_q <= 1'b1;
            missed_q <= missed_q + 2'd1;
            if (missed_q == 2'd3) begin
              locked_q <= 1'b0;
              candidate_q <= 1'b0;
            end
          end
        end
      end else if (at_place && candidate_q && expected_hit) begin
        locked_q <= 1'b1;
        missed_q <= '0;
        burst_start_q <= 1'b1;
      end else if (any_hit) begin
        candidate_q <= 1'b1;
        rotation_q <= first_rotation;
        cycle_q <= BURST_CYCLE;
      end else if (at_place) begin
        candidate_q <= 1'b0;
      end
    end
  end

  // realignment and descrambling
  logic [55:0] pair;
  logic [31:0] aligned;
  logic [31:0] descrambled;
  logic [30:0] lfsr_next;

  logic        burst_q;
  logic [5:0]  position_q;
  logic [4:0]  codeword_q;
  logic [30:0] lfsr_q;
  logic        data_word;

  assign pair = {word2_q, word1_q[31:8]};
  assign data_word = position_q <= 6'(LAST_DATA_WORD);

  always_comb begin
    case (rotation_q)
      2'd0: aligned = pair[55:24];
      2'd1: aligned = pair[47:16];
      2'd2: aligned = pair[39:8];
      default: aligned = pair[31:0];
    endcase
  end

  descrambler u_descrambler (
    .state(lfsr_q),
    .data_in(aligned),
    .data_out(descrambled),
    .next_state(lfsr_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_q <= 1'b0;
      position_q <= '0;
      codeword_q <= '0;
      lfsr_q <= SCRAMBLER_SEED;
    end else if (start) begin
      burst_q <= 1'b1;
      position_q <= '0;
      codeword_q <= '0;
      lfsr_q <= SCRAMBLER_SEED;
    end else if (burst_q) begin
      if (data_word) begin
        lfsr_q <= lfsr_next;
      end
      if (position_q == 6'(LAST_WORD)) begin
        position_q <= '0;
        codeword_q <= codeword_q + 5'd1;
        if (codeword_q == 5'(LAST_CODEWORD)) begin
          burst_q <= 1'b0;
        end
      end else begin
        position_q <= position_q + 6'd1;
      end
    end
  end

  // decoder stream
  logic        cw_valid_q;
  logic [31:0] cw_data_q;
  logic        cw_first_q;
  logic        cw_last_q;
  logic [4:0]  cw_number_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_valid_q <= 1'b0;
      cw_data_q <= '0;
      cw_first_q <= 1'b0;
      cw_last_q <= 1'b0;
      cw_number_q <= '0;
    end else begin
      cw_valid_q <= burst_q;
      cw_first_q <= burst_q & (position_q == '0);
      cw_last_q <= burst_q & (position_q == 6'(LAST_WORD));
      if (burst_q) begin
        cw_data_q <= data_word ? descrambled : aligned;
        cw_number_q <= codeword_q;
      end
    end
  end

  assign cw_valid = cw_valid_q;
  assign cw_data = cw_data_q;
  assign cw_first = cw_first_q;
  assign cw_last = cw_last_q;
  assign cw_number = cw_number_q;
  assign sf_cycle = cycle_q;
  assign sf_locked = locked_q;
  assign sf_burst_start = burst_start_q;
  assign sf_marker_found = marker_found_q;
  assign ev_marker_missed = marker_missed_q;

endmodule
