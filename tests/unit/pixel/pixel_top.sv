// synthesis harness: one pixel engine with its stream FIFO
module pixel_top #(
  parameter int P = 32,
  parameter int BANKS = 4
) (
  input  logic        clk_pix,
  input  logic        clk_rx,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [11:0] cfg_h_active,
  input  logic [11:0] cfg_h_total,
  input  logic [11:0] cfg_h_sync_start,
  input  logic [11:0] cfg_h_sync_end,
  input  logic [11:0] cfg_v_active,
  input  logic [11:0] cfg_v_total,
  input  logic [11:0] cfg_v_sync_start,
  input  logic [11:0] cfg_v_sync_end,
  input  logic        start_toggle,
  input  logic [5:0]  start_slot,
  input  logic [63:0] received,
  input  logic        rx_running,
  input  logic        pos_req_toggle,
  output logic [7:0]  read_count_gray,
  output logic        loaded,
  output logic        active,
  output logic        pos_ack_toggle,
  output logic [11:0] pos_line,
  output logic [11:0] pos_pixel,
  input  logic        wr_en,
  input  logic [$clog2(BANKS*512)-1:0] wr_addr,
  input  logic [31:0] wr_data,
  output logic [23:0] rgb,
  output logic        hsync,
  output logic        vsync,
  output logic        de,
  output logic        ev_black,
  output logic        ev_frame
);
  logic rd_en;
  logic [$clog2(BANKS*512)-1:0] rd_addr;
  logic [31:0] rd_data;
  stream_fifo #(.BANKS(BANKS)) u_fifo (.wr_clk(clk_rx), .wr_en, .wr_addr, .wr_data,
    .rd_clk(clk_pix), .rd_en, .rd_addr, .rd_data);
  pixel_engine #(.P(P), .BANKS(BANKS)) u_pix (.clk(clk_pix), .*);
endmodule
