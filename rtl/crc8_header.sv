// CRC-8 of a pointer or container header word (x^8 + x^2 + x + 1)
module crc8_header (
  input  logic [23:0] fields,
  output logic [7:0]  crc
);

  logic [7:0] state;
  logic       feedback;

  // bit-serial form, unrolled into an XOR network
  always_comb begin
    state = 8'hFF;
    feedback = 1'b0;
    for (int i = 23; i >= 0; i--) begin
      feedback = state[7] ^ fields[i];
      state = {state[6:0], 1'b0};
      if (feedback) begin
        state = state ^ 8'h07;
      end
    end
    crc = state;
  end

endmodule
