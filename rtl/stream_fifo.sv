// stream FIFO of 512x32 two-port banks, selected by the top address bits
module stream_fifo #(
  parameter int BANKS = 4
) (
  input  logic                               wr_clk,
  input  logic                               wr_en,
  input  logic [$clog2(BANKS * 512) - 1 : 0] wr_addr,
  input  logic [31:0]                        wr_data,
  input  logic                               rd_clk,
  input  logic                               rd_en,
  input  logic [$clog2(BANKS * 512) - 1 : 0] rd_addr,
  output logic [31:0]                        rd_data
);

  localparam int ADDR_BITS = $clog2(BANKS * 512);
  localparam int BANK_BITS = $clog2(BANKS);

  logic [BANK_BITS - 1 : 0] wr_bank;
  logic [BANK_BITS - 1 : 0] rd_bank;
  logic [BANK_BITS - 1 : 0] rd_bank_q;
  logic [31:0]              bank_data [BANKS];

  assign wr_bank = wr_addr[ADDR_BITS - 1 : 9];
  assign rd_bank = rd_addr[ADDR_BITS - 1 : 9];

  // banks
  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic bank_wr_en;
    logic bank_rd_en;

    assign bank_wr_en = wr_en && (wr_bank == i);
    assign bank_rd_en = rd_en && (rd_bank == i);

    sram_2p_512x32 u_ram (
      .wr_clk (wr_clk),
      .wr_en  (bank_wr_en),
      .wr_addr(wr_addr[8:0]),
      .wr_data(wr_data),
      .rd_clk (rd_clk),
      .rd_en  (bank_rd_en),
      .rd_addr(rd_addr[8:0]),
      .rd_data(bank_data[i])
    );
  end

  // The bank select has no reset because the FIFO has no reset port. It is
  // loaded with every read, and its value only matters on the cycle after one.
  always_ff @(posedge rd_clk) begin
    if (rd_en) begin
      rd_bank_q <= rd_bank;
    end
  end

  assign rd_data = bank_data[rd_bank_q];

endmodule
