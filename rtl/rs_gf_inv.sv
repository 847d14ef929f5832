// GF(2^8) inverse by table, the inverse of 0 is taken as 0
module rs_gf_inv (
  input  logic [7:0] a,
  output logic [7:0] y
);

  import rs_gf_pkg::*;

  localparam gf_table_t INVERSE = gf_inverse_table();

  always_comb begin
    y = INVERSE[a];
  end

endmodule
