// received flag and request count of one tracker slot
module tracker_slot (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       arrive,
  input  logic       request,
  output logic       received,
  output logic [1:0] count
);

  logic       received_q;
  logic [1:0] count_q;

  // base passing wins over an arrival, an arrival over a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_q <= 1'b0;
      count_q <= 2'd0;
    end else if (clear) begin
      received_q <= 1'b0;
      count_q <= 2'd0;
    end else if (arrive) begin
      received_q <= 1'b1;
    end else if (request && count_q != 2'd3) begin
      count_q <= count_q + 2'd1;
    end
  end

  assign received = received_q;
  assign count = count_q;

endmodule
