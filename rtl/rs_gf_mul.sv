// general GF(2^8) multiplier
module rs_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] y
);

  import rs_gf_pkg::*;

  always_comb begin
    y = gf_mul(a, b);
  end

endmodule
