// Pixel engine of one stream: display timing, FIFO reads and unpack to RGB.
// The timing is copied from the APB registers when the synchronized enable
// rises, and everything but the enable synchronizer and that copy runs on a
// gated clock that stops while the engine is disabled. The last cycle before
// the clock stops clears the outputs, so a disabled engine drives them low,
// apart from DE, which rests at the inactive level of its copied polarity.
module pixel_engine #(
  parameter int P = 32,
  parameter int BANKS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               cfg_enable,
  input  logic [11:0]                        cfg_h_active,
  input  logic [11:0]                        cfg_h_total,
  input  logic [11:0]                        cfg_h_sync_start,
  input  logic [11:0]                        cfg_h_sync_end,
  input  logic [11:0]                        cfg_v_active,
  input  logic [11:0]                        cfg_v_total,
  input  logic [11:0]                        cfg_v_sync_start,
  input  logic [11:0]                        cfg_v_sync_end,
  input  logic                               cfg_hsync_low,
  input  logic                               cfg_vsync_low,
  input  logic                               cfg_de_low,
  input  logic                               start_toggle,
  input  logic [5:0]                         start_slot,
  input  logic [63:0]                        received,
  input  logic                               rx_running,
  input  logic                               pos_req_toggle,
  output logic [7:0]                         read_count_gray,
  output logic                               loaded,
  output logic                               active,
  output logic                               pos_ack_toggle,
  output logic [11:0]                        pos_line,
  output logic [11:0]                        pos_pixel,
  output logic                               rd_en,
  output logic [$clog2(BANKS * 512) - 1 : 0] rd_addr,
  input  logic [31:0]                        rd_data,
  output logic [23:0]                        rgb,
  output logic                               hsync,
  output logic                               vsync,
  output logic                               de,
  output logic                               ev_black,
  output logic                               ev_frame
);

  localparam int ADDR_BITS = $clog2(BANKS * 512);

  // enable and timing copy
  logic        enable_sync;
  logic        enabled_q;
  logic [11:0] h_active_q;
  logic [11:0] h_total_q;
  logic [11:0] h_sync_start_q;
  logic [11:0] h_sync_end_q;
  logic [11:0] v_active_q;
  logic [11:0] v_total_q;
  logic [11:0] v_sync_start_q;
  logic [11:0] v_sync_end_q;
  logic        hsync_low_q;
  logic        vsync_low_q;
  logic        de_low_q;

  sync_2ff u_enable_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_enable),
    .q    (enable_sync)
  );

  // The configuration is quasi-static and qualified by the synchronized
  // enable, so it is sampled without synchronizers on its rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= 1'b0;
      h_active_q <= '0;
      h_total_q <= '0;
      h_sync_start_q <= '0;
      h_sync_end_q <= '0;
      v_active_q <= '0;
      v_total_q <= '0;
      v_sync_start_q <= '0;
      v_sync_end_q <= '0;
      hsync_low_q <= 1'b0;
      vsync_low_q <= 1'b0;
      de_low_q <= 1'b0;
    end else begin
      enabled_q <= enable_sync;
      if (enable_sync && !enabled_q) begin
        h_active_q <= cfg_h_active;
        h_total_q <= cfg_h_total;
        h_sync_start_q <= cfg_h_sync_start;
        h_sync_end_q <= cfg_h_sync_end;
        v_active_q <= cfg_v_active;
        v_total_q <= cfg_v_total;
        v_sync_start_q <= cfg_v_sync_start;
        v_sync_end_q <= cfg_v_sync_end;
        hsync_low_q <= cfg_hsync_low;
        vsync_low_q <= cfg_vsync_low;
        de_low_q <= cfg_de_low;
      end
    end
  end

  assign active = enabled_q;

  // clock gate
  logic gated_clk;
  logic run;
  logic gate_hold_q;

  // The clock runs one cycle past the fall of the enable, and run is already
  // low in that cycle, so the gated registers take their idle values before
  // it stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_hold_q <= 1'b0;
    end else begin
      gate_hold_q <= enabled_q;
    end
  end

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enabled_q || gate_hold_q),
    .test_enable(scan_en),
    .gclk       (gated_clk)
  );

  assign run = enabled_q;

  // timing
  logic [1:0]  phase;
  logic        h_visible;
  logic        v_visible;
  logic        h_sync;
  logic        v_sync;
  logic        frame_start;
  logic        frame_top;

  pixel_timing u_timing (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .run           (run),
    .h_active      (h_active_q),
    .h_total       (h_total_q),
    .h_sync_start  (h_sync_start_q),
    .h_sync_end    (h_sync_end_q),
    .v_active      (v_active_q),
    .v_total       (v_total_q),
    .v_sync_start  (v_sync_start_q),
    .v_sync_end    (v_sync_end_q),
    .pos_req_toggle(pos_req_toggle),
    .phase         (phase),
    .h_visible     (h_visible),
    .v_visible     (v_visible),
    .h_sync        (h_sync),
    .v_sync        (v_sync),
    .frame_start   (frame_start),
    .frame_top     (frame_top),
    .pos_ack_toggle(pos_ack_toggle),
    .pos_line      (pos_line),
    .pos_pixel     (pos_pixel)
  );

  assign ev_frame = frame_start;

  // FIFO reads
  logic show;
  logic word_valid;
  logic word_black;

  pixel_fetch #(
    .P        (P),
    .ADDR_BITS(ADDR_BITS)
  ) u_fetch (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .run            (run),
    .start_toggle   (start_toggle),
    .start_slot     (start_slot),
    .received       (received),
    .rx_running     (rx_running),
    .phase          (phase),
    .h_visible      (h_visible),
    .v_visible      (v_visible),
    .frame_start    (frame_start),
    .frame_top      (frame_top),
    .show           (show),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .word_valid     (word_valid),
    .word_black     (word_black),
    .loaded         (loaded),
    .ev_black       (ev_black),
    .read_count_gray(read_count_gray)
  );

  // unpack and outputs
  pixel_unpack u_unpack (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .run       (run),
    .phase     (phase),
    .show      (show),
    .visible   (h_visible && v_visible),
    .h_sync    (h_sync),
    .v_sync    (v_sync),
    .hsync_low (hsync_low_q),
    .vsync_low (vsync_low_q),
    .de_low    (de_low_q),
    .word_valid(word_valid),
    .word_black(word_black),
    .rd_data   (rd_data),
    .rgb       (rgb),
    .hsync     (hsync),
    .vsync     (vsync),
    .de        (de)
  );

endmodule
