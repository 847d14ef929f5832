// Unpack of FIFO words into RGB pixels with the display outputs. The FIFO data
// is registered first, because the macro's clock-to-output leaves little of
// the cycle, and each pixel is then taken from that word and the one before,
// three words to four pixels with the most significant byte first. The region
// and sync flags are delayed to line up with the pixel at the port.
module pixel_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [1:0]  phase,
  input  logic        show,
  input  logic        visible,
  input  logic        h_sync,
  input  logic        v_sync,
  input  logic        hsync_low,
  input  logic        vsync_low,
  input  logic        de_low,
  input  logic        word_valid,
  input  logic        word_black,
  input  logic [31:0] rd_data,
  output logic [23:0] rgb,
  output logic        hsync,
  output logic        vsync,
  output logic        de
);

  // flag pipeline, three stages to the unpack
  logic [5:0] phase_q;
  logic [2:0] show_q;
  logic [2:0] visible_q;
  logic [2:0] h_sync_q;
  logic [2:0] v_sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      show_q <= '0;
      visible_q <= '0;
      h_sync_q <= '0;
      v_sync_q <= '0;
    end else if (!run) begin
      phase_q <= '0;
      show_q <= '0;
      visible_q <= '0;
      h_sync_q <= '0;
      v_sync_q <= '0;
    end else begin
      phase_q <= {phase_q[3:0], phase};
      show_q <= {show_q[1:0], show};
      visible_q <= {visible_q[1:0], visible};
      h_sync_q <= {h_sync_q[1:0], h_sync};
      v_sync_q <= {v_sync_q[1:0], v_sync};
    end
  end

  // word capture
  logic        read_valid_q;
  logic        read_black_q;
  logic [31:0] data_q;
  logic        data_black_q;
  logic [31:0] word;
  logic [15:0] previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_black_q <= 1'b0;
      data_q <= '0;
      data_black_q <= 1'b0;
      previous_q <= '0;
    end else if (!run) begin
      read_valid_q <= 1'b0;
      read_black_q <= 1'b0;
      data_black_q <= 1'b0;
    end else begin
      read_valid_q <= word_valid;
      read_black_q <= word_black;
      if (read_valid_q) begin
        data_q <= rd_data;
        data_black_q <= read_black_q;
        previous_q <= word[15:0];
      end
    end
  end

  assign word = data_black_q ? '0 : data_q;

  // byte unpack
  logic [23:0] pixel;

  always_comb begin
    case (phase_q[5:4])
      2'd0: pixel = word[31:8];
      2'd1: pixel = {previous_q[7:0], word[31:16]};
      2'd2: pixel = {previous_q[15:0], word[31:24]};
      default: pixel = word[23:0];
    endcase
  end

  // outputs
  logic [23:0] rgb_q;
  logic        hsync_q;
  logic        vsync_q;
  logic        de_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rgb_q <= '0;
      hsync_q <= 1'b0;
      vsync_q <= 1'b0;
      de_q <= 1'b0;
    end else if (!run) begin
      rgb_q <= '0;
      hsync_q <= 1'b0;
      vsync_q <= 1'b0;
      de_q <= de_low;
    end else begin
      rgb_q <= show_q[2] ? pixel : '0;
      hsync_q <= h_sync_q[2] ^ hsync_low;
      vsync_q <= v_sync_q[2] ^ vsync_low;
      de_q <= visible_q[2] ^ de_low;
    end
  end

  assign rgb = rgb_q;
  assign hsync = hsync_q;
  assign vsync = vsync_q;
  assign de = de_q;

endmodule
