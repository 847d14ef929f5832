// Chien search and Forney error values, four symbols per cycle in output order.
// Data word j holds the symbols of exponents 239-4j .. 236-4j, and the locator
// and the shifted evaluator x^8 * omega(x) are stepped by alpha^(4i) per word.
// At a locator root the error value is x^8 * omega(x) / odd part of the
// locator, at x = alpha^-e. The three stages (evaluate, invert, multiply)
// deliver the correction of word j three cycles after the word is searched.
module rs_chien_forney (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             prepare,
  input  logic             start,
  input  logic [4:0][7:0]  locator,
  input  logic [3:0][7:0]  evaluator,
  output logic             correction_valid,
  output logic [31:0]      correction
);

  import rs_gf_pkg::*;

  localparam int DATA_WORDS = 58;

  logic             busy_q;
  logic             run_q;
  logic             run_next;
  logic             active;
  logic [5:0]       word_q;
  logic             evaluate_valid_q;
  logic             invert_valid_q;
  logic             gated_clk;

  logic [4:0][7:0]  locator_q;
  logic [3:0][7:0]  evaluator_q;
  logic [4:0][7:0]  locator_next;
  logic [3:0][7:0]  evaluator_next;

  logic [3:0]       root_next;
  logic [3:0][7:0]  odd_next;
  logic [3:0][7:0]  omega_next;

  logic [3:0]       evaluate_root_q;
  logic [3:0][7:0]  evaluate_odd_q;
  logic [3:0][7:0]  evaluate_omega_q;
  logic [3:0]       invert_root_q;
  logic [3:0][7:0]  invert_omega_q;
  logic [3:0][7:0]  invert_value_q;
  logic [3:0][7:0]  inverse;
  logic [3:0][7:0]  error_value;
  logic [3:0][7:0]  masked_value;
  logic [3:0][7:0]  correction_q;

  // word control
  assign active = start | run_q;
  assign run_next = start | (run_q & (word_q != 6'(DATA_WORDS - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      run_q <= 1'b0;
      word_q <= '0;
      evaluate_valid_q <= 1'b0;
      invert_valid_q <= 1'b0;
      correction_valid <= 1'b0;
    end else begin
      busy_q <= prepare | run_next | active | evaluate_valid_q;
      run_q <= run_next;
      if (start) begin
        word_q <= 6'd1;
      end else if (run_q) begin
        word_q <= word_q + 6'd1;
      end
      evaluate_valid_q <= active;
      invert_valid_q <= evaluate_valid_q;
      correction_valid <= invert_valid_q;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy_q),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  // search steps per word
  for (genvar i = 0; i < 5; i++) begin : g_locator_step
    localparam logic [7:0] FIRST_STEP = gf_alpha(20 * i);
    localparam logic [7:0] WORD_STEP = gf_alpha(4 * i);

    assign locator_next[i] = start ? gf_mul(locator[i], FIRST_STEP) : gf_mul(locator_q[i], WORD_STEP);
  end

  for (genvar i = 0; i < 4; i++) begin : g_evaluator_step
    localparam logic [7:0] FIRST_STEP = gf_alpha(20 * (i + 8));
    localparam logic [7:0] WORD_STEP = gf_alpha(4 * (i + 8));

    assign evaluator_next[i] = start ? gf_mul(evaluator[i], FIRST_STEP) : gf_mul(evaluator_q[i], WORD_STEP);
  end

  // Word 0 is evaluated straight from the key-equation result in the start
  // cycle, which saves a load cycle in front of the search.
  for (genvar b = 0; b < 4; b++) begin : g_symbol
    logic [4:0][7:0] locator_terms;
    logic [3:0][7:0] evaluator_terms;

    for (genvar i = 0; i < 5; i++) begin : g_locator_term
      localparam logic [7:0] FIRST_OFFSET = gf_alpha((16 + b) * i);
      localparam logic [7:0] OFFSET = gf_alpha(b * i);

      assign locator_terms[i] = start ? gf_mul(locator[i], FIRST_OFFSET) : gf_mul(locator_q[i], OFFSET);
    end

    for (genvar i = 0; i < 4; i++) begin : g_evaluator_term
      localparam logic [7:0] FIRST_OFFSET = gf_alpha((16 + b) * (i + 8));
      localparam logic [7:0] OFFSET = gf_alpha(b * (i + 8));

      assign evaluator_terms[i] = start ? gf_mul(evaluator[i], FIRST_OFFSET) : gf_mul(evaluator_q[i], OFFSET);
    end

    assign odd_next[b] = locator_terms[1] ^ locator_terms[3];
    assign root_next[b] = ((odd_next[b] ^ locator_terms[0] ^ locator_terms[2] ^ locator_terms[4]) == 8'h00);
    assign omega_next[b] = evaluator_terms[0] ^ evaluator_terms[1] ^ evaluator_terms[2] ^ evaluator_terms[3];

    rs_gf_inv u_inverse (
      .a(evaluate_odd_q[b]),
      .y(inverse[b])
    );

    rs_gf_mul u_value_mul (
      .a(invert_omega_q[b]),
      .b(invert_value_q[b]),
      .y(error_value[b])
    );

    assign masked_value[b] = invert_root_q[b] ? error_value[b] : 8'h00;
    assign correction[31 - 8 * b -: 8] = correction_q[b];
  end

  // search registers and pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      locator_q <= '0;
      evaluator_q <= '0;
      evaluate_root_q <= '0;
      evaluate_odd_q <= '0;
      evaluate_omega_q <= '0;
      invert_root_q <= '0;
      invert_omega_q <= '0;
      invert_value_q <= '0;
      correction_q <= '0;
    end else begin
      if (active) begin
        locator_q <= locator_next;
        evaluator_q <= evaluator_next;
        evaluate_root_q <= root_next;
        evaluate_odd_q <= odd_next;
        evaluate_omega_q <= omega_next;
      end
      if (evaluate_valid_q) begin
        invert_root_q <= evaluate_root_q;
        invert_omega_q <= evaluate_omega_q;
        invert_value_q <= inverse;
      end
      if (invert_valid_q) begin
        correction_q <= masked_value;
      end
    end
  end

endmodule
