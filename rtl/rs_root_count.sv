// Root count of the error locator over the 240 positions of the codeword.
// A Chien search tests twenty positions per cycle, so the whole codeword is
// covered in twelve cycles, well before its first data word leaves the delay
// buffer. The codeword is uncorrectable when the key-equation register length
// differs from the degree of the locator, or the number of roots found differs
// from that degree. The degree is at most 4, so a length above 4 always fails.
// The result is held until the next search.
module rs_root_count (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             prepare,
  input  logic             start,
  input  logic [4:0][7:0]  locator,
  input  logic [3:0]       length,
  output logic             uncorrectable,
  output logic [2:0]       error_count
);

  import rs_gf_pkg::*;

  localparam int POSITIONS = 20;
  localparam int GROUPS = 240 / POSITIONS;

  logic             busy_q;
  logic             run_q;
  logic             run_next;
  logic             active;
  logic [3:0]       group_q;
  logic             flags_valid_q;
  logic             flags_first_q;
  logic             flags_last_q;
  logic             count_valid_q;
  logic             gated_clk;

  logic [4:1][7:0]  chien_q;
  logic [4:1][7:0]  chien_in;
  logic [4:1][7:0]  chien_next;
  logic [POSITIONS-1:0] flags_q;
  logic [POSITIONS-1:0] flags_next;
  logic [2:0]       count_q;
  logic [2:0]       count_next;
  logic [2:0]       degree_q;
  logic [2:0]       degree_next;
  logic             length_match_q;
  logic             rejected;
  logic [4:0]       flag_total;
  logic [5:0]       sum;

  // search control
  assign active = start | run_q;
  assign run_next = start | (run_q & (group_q != 4'(GROUPS - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      run_q <= 1'b0;
      group_q <= '0;
      flags_valid_q <= 1'b0;
      flags_first_q <= 1'b0;
      flags_last_q <= 1'b0;
      count_valid_q <= 1'b0;
    end else begin
      busy_q <= prepare | run_next | active;
      run_q <= run_next;
      if (start) begin
        group_q <= 4'd1;
      end else if (run_q) begin
        group_q <= group_q + 4'd1;
      end
      flags_valid_q <= active;
      flags_first_q <= start;
      flags_last_q <= run_q & (group_q == 4'(GROUPS - 1));
      count_valid_q <= flags_valid_q & flags_last_q;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy_q),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  // locator evaluation at alpha^-(20g+p)
  for (genvar i = 1; i < 5; i++) begin : g_term
    localparam logic [7:0] GROUP_STEP = gf_alpha(-i * POSITIONS);

    assign chien_in[i] = start ? locator[i] : chien_q[i];
    assign chien_next[i] = gf_mul(chien_in[i], GROUP_STEP);
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    logic [4:1][7:0] terms;

    for (genvar i = 1; i < 5; i++) begin : g_term
      localparam logic [7:0] OFFSET = gf_alpha(-i * p);

      assign terms[i] = gf_mul(chien_in[i], OFFSET);
    end

    assign flags_next[p] = ((locator[0] ^ terms[1] ^ terms[2] ^ terms[3] ^ terms[4]) == 8'h00);
  end

  // locator degree
  always_comb begin
    degree_next = '0;
    for (int i = 1; i < 5; i++) begin
      if (locator[i] != 8'h00) begin
        degree_next = 3'(i);
      end
    end
  end

  // saturating root count
  always_comb begin
    flag_total = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      flag_total = flag_total + 5'(flags_q[p]);
    end
    sum = 6'(flag_total) + (flags_first_q ? 6'd0 : 6'(count_q));
    count_next = (sum > 6'd7) ? 3'd7 : sum[2:0];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      chien_q <= '0;
      flags_q <= '0;
      count_q <= '0;
      degree_q <= '0;
      length_match_q <= 1'b0;
    end else begin
      if (active) begin
        chien_q <= chien_next;
        flags_q <= flags_next;
      end
      if (flags_valid_q) begin
        count_q <= count_next;
      end
      if (start) begin
        degree_q <= degree_next;
        length_match_q <= (length == {1'b0, degree_next});
      end
    end
  end

  // held result
  assign rejected = ~length_match_q | (count_q != degree_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uncorrectable <= 1'b0;
      error_count <= '0;
    end else begin
      if (count_valid_q) begin
        uncorrectable <= rejected;
        error_count <= rejected ? 3'd0 : count_q;
      end
    end
  end

endmodule
