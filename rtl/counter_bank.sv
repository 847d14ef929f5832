// Event counters of one clock domain, read through a snapshot handshake.
// Each counter adds its increment when its strobe is high and wraps at 16
// bits. A change of the synchronized request toggle copies every counter into
// the held snapshot register and answers with the acknowledge toggle, which
// qualifies the snapshot data for the APB side. Counters and snapshot each sit
// behind their own clock gate, so an idle bank draws no clock power.
module counter_bank #(
  parameter int N = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [N-1:0]    inc_valid,
  input  logic [3*N-1:0]  inc_amount,
  input  logic            snap_req_toggle,
  output logic            snap_ack_toggle,
  output logic [16*N-1:0] snap_data
);

  logic [N-1:0]    inc_valid_q;
  logic [3*N-1:0]  inc_amount_q;
  logic [16*N-1:0] count_q;
  logic [16*N-1:0] snap_data_q;
  logic            request_sync;
  logic            request_seen_q;
  logic            ack_q;
  logic            snap_event;
  logic            awake_q;
  logic            count_enable;
  logic            snap_enable;
  logic            count_clk;
  logic            snap_clk;

  // event input register
  // The strobes are registered first, so the sources see one flop load and
  // the clock gate enable comes from local flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_valid_q <= '0;
      inc_amount_q <= '0;
    end else begin
      inc_valid_q <= inc_valid;
      inc_amount_q <= inc_amount;
    end
  end

  // Both gates also open until the first edge after reset, so a simulation
  // that starts in reset, and sees no reset edge, still clocks in the reset
  // values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake_q <= 1'b0;
    end else begin
      awake_q <= 1'b1;
    end
  end

  // counters
  assign count_enable = |inc_valid_q | ~awake_q;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gclk(count_clk)
  );

  for (genvar index = 0; index < N; index++) begin : g_counter
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q[16*index +: 16] <= 16'd0;
      end else if (inc_valid_q[index]) begin
        count_q[16*index +: 16] <= count_q[16*index +: 16] + 16'(inc_amount_q[3*index +: 3]);
      end
    end
  end

  // snapshot request
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snap_req_toggle),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
    end
  end

  assign snap_event = request_sync ^ request_seen_q;

  // snapshot copy and acknowledge
  assign snap_enable = snap_event | ~awake_q;

  clock_gate u_snap_gate (
    .clk(clk),
    .enable(snap_enable),
    .test_enable(scan_en),
    .gclk(snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_data_q <= '0;
      ack_q <= 1'b0;
    end else if (snap_event) begin
      snap_data_q <= count_q;
      ack_q <= request_sync;
    end
  end

  assign snap_ack_toggle = ack_q;
  assign snap_data = snap_data_q;

endmodule
