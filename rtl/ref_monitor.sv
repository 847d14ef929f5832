// Clock watch, reset sequencer and interrupt status in the CLK_REF domain.
// Each monitored clock's Gray count is sampled through two flops, and a
// sample that differs from the one before means the clock runs, while two
// equal samples in a row mean it has stopped. A domain is held in reset while
// the block reset is asserted, while its clock is stopped and, for rx, while
// phy_lock is low. The hold is released on the first edge where the request
// has cleared, at the earliest two cycles after it was asserted.
module ref_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] gray_rx,
  input  logic [2:0] gray_pixa,
  input  logic [2:0] gray_pixb,
  input  logic [2:0] gray_pclk,
  input  logic       phy_lock,
  input  logic [3:0] irq_mask,
  input  logic       irq_clear_toggle,
  input  logic [3:0] irq_clear_bits,
  output logic       irq_clear_ack,
  output logic       hold_rx_n,
  output logic       hold_pixa_n,
  output logic       hold_pixb_n,
  output logic [7:0] status,
  output logic [3:0] irq_status,
  output logic       irq
);

  localparam int CLOCKS = 4;
  localparam int DOMAINS = 3;
  localparam int PCLK_INDEX = 3;

  logic [CLOCKS*3-1:0] gray_in;
  logic [CLOCKS*3-1:0] sample;
  logic [CLOCKS*3-1:0] sample_prev_q;
  logic [CLOCKS-1:0]   changed;
  logic [CLOCKS-1:0]   running_q;
  logic                lock_sync;
  logic [DOMAINS-1:0]  hold_request;
  logic [DOMAINS-1:0]  hold_n_q;
  logic [DOMAINS-1:0]  held_q;
  logic [DOMAINS-1:0]  in_reset_q;
  logic [DOMAINS-1:0]  hold_n_next;
  logic [3:0]          event_bits;
  logic [3:0]          mask_sync;
  logic                clear_sync;
  logic                clear_seen_q;
  logic                clear_event;
  logic [3:0]          clear_bits;
  logic [3:0]          irq_status_q;
  logic                irq_q;

  assign gray_in = {gray_pclk, gray_pixb, gray_pixa, gray_rx};

  // activity sampling
  for (genvar bit_index = 0; bit_index < CLOCKS*3; bit_index++) begin : g_gray_sync
    sync_2ff u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(gray_in[bit_index]),
      .q(sample[bit_index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_prev_q <= '0;
      running_q <= '0;
    end else begin
      sample_prev_q <= sample;
      running_q <= changed;
    end
  end

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_changed
    assign changed[clock] = |(sample[3*clock +: 3] ^ sample_prev_q[3*clock +: 3]);
  end

  sync_2ff u_lock_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(phy_lock),
    .q(lock_sync)
  );

  // reset sequencer
  assign hold_request[0] = ~changed[0] | ~lock_sync;
  assign hold_request[1] = ~changed[1];
  assign hold_request[2] = ~changed[2];

  // held_q marks a hold that has lasted one cycle already, so a release
  // waits for it and every hold lasts at least two cycles.
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_hold
    assign hold_n_next[domain] = ~hold_request[domain] & (hold_n_q[domain] | held_q[domain]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_n_q[domain] <= 1'b0;
        held_q[domain] <= 1'b1;
        in_reset_q[domain] <= 1'b1;
      end else begin
        hold_n_q[domain] <= hold_n_next[domain];
        held_q[domain] <= ~hold_n_q[domain];
        in_reset_q[domain] <= ~hold_n_next[domain];
      end
    end
  end

  // interrupt events
  assign event_bits[DOMAINS-1:0] = hold_n_q & ~hold_n_next;
  assign event_bits[3] = running_q[PCLK_INDEX] & ~changed[PCLK_INDEX];

  // interrupt clear from APB
  // The clear bits are held by the APB side until our acknowledge returns,
  // so they are stable whenever the synchronized toggle changes.
  sync_2ff u_clear_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(irq_clear_toggle),
    .q(clear_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen_q <= 1'b0;
    end else begin
      clear_seen_q <= clear_sync;
    end
  end

  assign clear_event = clear_sync ^ clear_seen_q;
  assign clear_bits = clear_event ? irq_clear_bits : 4'd0;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_mask_sync
    sync_2ff u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(irq_mask[bit_index]),
      .q(mask_sync[bit_index])
    );
  end

  // interrupt status, a new event wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= 4'd0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= event_bits | (irq_status_q & ~clear_bits);
      irq_q <= |(irq_status_q & mask_sync);
    end
  end

  assign hold_rx_n = hold_n_q[0];
  assign hold_pixa_n = hold_n_q[1];
  assign hold_pixb_n = hold_n_q[2];
  assign status = {lock_sync, running_q, in_reset_q};
  assign irq_status = irq_status_q;
  assign irq_clear_ack = clear_seen_q;
  assign irq = irq_q;

endmodule
