// Syndrome accumulation, four symbols per word.
// Each of the eight syndromes is a Horner evaluation of the received word at
// alpha^i: per word the accumulator is scaled by alpha^(4i) and the four new
// symbols are added with weights alpha^(3i) .. alpha^0. The completed syndromes
// are presented combinationally in the cycle of the last word (done).
module rs_syndrome (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic             in_first,
  input  logic             in_last,
  output logic             done,
  output logic [7:0][7:0]  syndrome
);

  import rs_gf_pkg::*;

  logic [7:0][7:0] accumulator_q;
  logic [7:0][7:0] accumulator_next;

  // Horner step per syndrome
  for (genvar i = 0; i < 8; i++) begin : g_syndrome
    localparam logic [7:0] WORD_STEP = gf_alpha(4 * i);
    localparam logic [7:0] WEIGHT_0 = gf_alpha(3 * i);
    localparam logic [7:0] WEIGHT_1 = gf_alpha(2 * i);
    localparam logic [7:0] WEIGHT_2 = gf_alpha(i);

    logic [7:0] scaled;
    logic [7:0] term_0;
    logic [7:0] term_1;
    logic [7:0] term_2;

    assign scaled = gf_mul(accumulator_q[i], WORD_STEP);
    assign term_0 = gf_mul(in_data[31:24], WEIGHT_0);
    assign term_1 = gf_mul(in_data[23:16], WEIGHT_1);
    assign term_2 = gf_mul(in_data[15:8], WEIGHT_2);
    assign accumulator_next[i] = (in_first ? 8'h00 : scaled) ^ term_0 ^ term_1 ^ term_2 ^ in_data[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= '0;
    end else if (in_valid) begin
      accumulator_q <= accumulator_next;
    end
  end

  assign done = in_valid & in_last;
  assign syndrome = accumulator_next;

endmodule
