// free-running 3-bit Gray count of one monitored clock
module clock_activity (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [2:0] gray
);

  logic       rst_local_n;
  logic [2:0] gray_q;
  logic [2:0] binary;
  logic [2:0] binary_next;

  // Only the block reset acts here, so the count keeps running while the
  // clock's own domain is held in reset.
  reset_sync u_rst (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_local_n)
  );

  // Gray increment
  assign binary[2] = gray_q[2];
  assign binary[1] = gray_q[2] ^ gray_q[1];
  assign binary[0] = gray_q[2] ^ gray_q[1] ^ gray_q[0];
  assign binary_next = binary + 3'd1;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      gray_q <= 3'd0;
    end else begin
      gray_q <= binary_next ^ (binary_next >> 1);
    end
  end

  assign gray = gray_q;

endmodule
