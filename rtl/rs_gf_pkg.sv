// GF(2^8) arithmetic for the Reed-Solomon decoder, field polynomial 0x11D
package rs_gf_pkg;

  typedef logic [7:0] gf_table_t [256];

  // product of two field elements
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        product[i + j] = product[i + j] ^ (a[i] & b[j]);
      end
    end
    for (int k = 14; k >= 8; k--) begin
      product = product ^ ({15{product[k]}} & (15'h11D << (k - 8)));
    end
    return product[7:0];
  endfunction

  // alpha^e for any integer e, by square and multiply
  function automatic logic [7:0] gf_alpha(input int e);
    logic [7:0] value;
    logic [7:0] square;
    int exponent;
    exponent = e % 255;
    if (exponent < 0) begin
      exponent = exponent + 255;
    end
    value = 8'h01;
    square = 8'h02;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (exponent[bit_index]) begin
        value = gf_mul(value, square);
      end
      square = gf_mul(square, square);
    end
    return value;
  endfunction

  // multiplicative inverse table, entry 0 is 0
  function automatic gf_table_t gf_inverse_table();
    gf_table_t table_value;
    gf_table_t powers;
    powers[0] = 8'h01;
    for (int e = 1; e < 256; e++) begin
      powers[e] = gf_mul(powers[e - 1], 8'h02);
    end
    table_value[0] = 8'h00;
    table_value[1] = 8'h01;
    for (int e = 1; e < 255; e++) begin
      table_value[powers[e]] = powers[255 - e];
    end
    return table_value;
  endfunction

endpackage
