// Key-equation solver, reformulated inversionless Berlekamp-Massey (RiBM).
// Thirteen processing elements hold the discrepancy array delta and the
// auxiliary array theta, and one iteration runs per cycle, so the error
// locator (delta 4..8) and the evaluator (delta 0..3) are ready eight cycles
// after the syndromes are loaded, together with the register length
// L = (8 - k) / 2. They are held until the next load, with the clock of the
// array stopped.
module rs_key_equation (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             prepare,
  input  logic             load,
  input  logic [7:0][7:0]  syndrome,
  output logic [4:0][7:0]  locator,
  output logic [3:0][7:0]  evaluator,
  output logic [3:0]       length
);

  logic             busy_q;
  logic             running_q;
  logic             running_next;
  logic [2:0]       step_q;
  logic             gated_clk;

  logic [12:0][7:0] delta_q;
  logic [12:0][7:0] theta_q;
  logic [7:0]       gamma_q;
  logic [4:0]       k_q;

  logic [12:0][7:0] delta_next;
  logic [12:0][7:0] gamma_products;
  logic [12:0][7:0] theta_products;
  logic [12:0][7:0] delta_above;
  logic             swap;

  // iteration control
  assign running_next = load | (running_q & (step_q != 3'd7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      running_q <= 1'b0;
      step_q <= '0;
    end else begin
      busy_q <= prepare | running_next;
      running_q <= running_next;
      if (load) begin
        step_q <= '0;
      end else if (running_q) begin
        step_q <= step_q + 3'd1;
      end
    end
  end

  // The array clock runs from the cycle before the load to the last
  // iteration, because busy_q is set by prepare one cycle ahead of load.
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy_q),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  // processing elements
  assign delta_above = {8'h00, delta_q[12:1]};

  for (genvar i = 0; i < 13; i++) begin : g_element
    rs_gf_mul u_gamma_mul (
      .a(gamma_q),
      .b(delta_above[i]),
      .y(gamma_products[i])
    );

    rs_gf_mul u_theta_mul (
      .a(delta_q[0]),
      .b(theta_q[i]),
      .y(theta_products[i])
    );

    assign delta_next[i] = gamma_products[i] ^ theta_products[i];
  end

  assign swap = (delta_q[0] != 8'h00) & ~k_q[4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_q <= '0;
      theta_q <= '0;
      gamma_q <= '0;
      k_q <= '0;
    end else if (load) begin
      delta_q <= {8'h01, 32'h0, syndrome};
      theta_q <= {8'h01, 32'h0, syndrome};
      gamma_q <= 8'h01;
      k_q <= '0;
    end else if (running_q) begin
      delta_q <= delta_next;
      if (swap) begin
        theta_q <= delta_above;
        gamma_q <= delta_q[0];
        k_q <= ~k_q;
      end else begin
        k_q <= k_q + 5'd1;
      end
    end
  end

  assign locator = delta_q[8:4];
  assign evaluator = delta_q[3:0];

  // k is even after the eight iterations and lies in -8 .. 8
  assign length = 4'd4 - k_q[4:1];

endmodule
