// CRC-32 (0x04C11DB7, most significant bit first) advanced by one word
module crc32_word (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  output logic [31:0] crc_out
);

  logic [31:0] state;
  logic        feedback;

  // bit-serial form, unrolled into an XOR network
  always_comb begin
    state = crc_in;
    feedback = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      feedback = state[31] ^ data[i];
      state = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ 32'h04C1_1DB7;
      end
    end
    crc_out = state;
  end

endmodule
