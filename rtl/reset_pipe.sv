// rx reset distribution, one pipeline branch per region
module reset_pipe #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n_in,
  input  logic         test_mode,
  output logic [N-1:0] rst_n_out
);

  logic         stage1_q;
  logic [N-1:0] stage2_q;
  logic [N-1:0] stage3_q;

  // common first stage
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
    end
  end

  // Each region has its own second and third stage, placed along the way to
  // that region, so no reset net spans the die and every region is released
  // on the same edge. The keep attribute stops synthesis from merging these
  // flops, which are logically identical.
  for (genvar region = 0; region < N; region++) begin : g_region
    (* keep *)
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage2_q[region] <= 1'b0;
        stage3_q[region] <= 1'b0;
      end else begin
        stage2_q[region] <= stage1_q;
        stage3_q[region] <= stage2_q[region];
      end
    end
  end

  // pin reset in test mode
  assign rst_n_out = test_mode ? {N{rst_n_in}} : stage3_q;

endmodule
