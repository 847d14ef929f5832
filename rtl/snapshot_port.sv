// APB side of one domain's counter snapshot handshake.
// A request flips the request toggle unless one is still in flight, in which
// case it is queued and sent once the answer arrives, so the domain answers
// every request in order. An answer is the acknowledge toggle, synchronized,
// reaching the request's value: we then copy the domain's held counters and
// set ready. While the domain is in reset both toggles are cleared, on our
// side here and on the domain's side by its reset.
module snapshot_port #(
  parameter int N = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            request,
  input  logic            domain_in_reset,
  output logic            snap_req_toggle,
  input  logic            snap_ack_toggle,
  input  logic [16*N-1:0] snap_data,
  output logic [16*N-1:0] counters,
  output logic            ready
);

  logic            ack_sync;
  logic            ack_seen_q;
  logic            request_q;
  logic            waiting_q;
  logic            again_q;
  logic            ready_q;
  logic            arrival;
  logic            awake_q;
  logic            copy_enable;
  logic            copy_clk;
  logic [16*N-1:0] counters_q;

  sync_2ff u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snap_ack_toggle),
    .q(ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen_q <= 1'b0;
    end else begin
      ack_seen_q <= ack_sync;
    end
  end

  // A change that does not reach the request value comes from the domain's
  // own reset, and one seen while nothing is in flight answers a request
  // from before our reset. Neither counts.
  assign arrival = waiting_q & ~domain_in_reset & (ack_sync ^ ack_seen_q) & ~(ack_sync ^ request_q);

  // request toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      waiting_q <= 1'b0;
      again_q <= 1'b0;
    end else if (domain_in_reset) begin
      request_q <= 1'b0;
      waiting_q <= 1'b0;
      again_q <= 1'b0;
    end else if (arrival) begin
      if (again_q || request) begin
        request_q <= ~request_q;
        again_q <= 1'b0;
      end else begin
        waiting_q <= 1'b0;
      end
    end else if (request) begin
      if (waiting_q) begin
        again_q <= 1'b1;
      end else begin
        request_q <= ~request_q;
        waiting_q <= 1'b1;
      end
    end
  end

  // ready flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (request) begin
      ready_q <= 1'b0;
    end else if (arrival && !again_q) begin
      ready_q <= 1'b1;
    end
  end

  // counter copy
  // The gate stays open until the first edge after reset, so that a
  // simulation starting in reset clocks in the reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake_q <= 1'b0;
    end else begin
      awake_q <= 1'b1;
    end
  end

  assign copy_enable = arrival | ~awake_q;

  clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy_enable),
    .test_enable(scan_en),
    .gclk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      counters_q <= '0;
    end else if (arrival) begin
      counters_q <= snap_data;
    end
  end

  assign snap_req_toggle = request_q;
  assign counters = counters_q;
  assign ready = ready_q;

endmodule
