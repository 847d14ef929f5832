// one data word through the x^31 + x^28 + 1 descrambler
module descrambler (
  input  logic [30:0] state,
  input  logic [31:0] data_in,
  output logic [31:0] data_out,
  output logic [30:0] next_state
);

  logic [30:0] shift;
  logic [31:0] mask;
  logic        bit_out;

  // 32 steps unrolled; each mask and state bit ends up an XOR of a few state bits
  always_comb begin
    shift = state;
    mask = '0;
    bit_out = 1'b0;
    for (int k = 0; k < 32; k++) begin
      bit_out = shift[30] ^ shift[27];
      shift = {shift[29:0], bit_out};
      mask[31 - k] = bit_out;
    end
    data_out = data_in ^ mask;
    next_state = shift;
  end

endmodule
