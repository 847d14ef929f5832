// Link front and container parser with a pass-through decoder and a stateless tracker
`timescale 1ns/1ps

module link_parser_tb;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int DECODER_DELAY = 40;
  localparam int BURSTS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   cycles = 0;
  int   log_file;
  string dir;

  logic [32:0] stimulus [MAX_CYCLES];
  logic [30:0] bad_mask [BURSTS];

  always #4.1665 clk = ~clk;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "missing +dir");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "missing +cycles");
    end
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = '0;
    end
    for (int i = 0; i < BURSTS; i++) begin
      bad_mask[i] = '0;
    end
    $readmemh({dir, "/phy.memh"}, stimulus);
    $readmemh({dir, "/bad.memh"}, bad_mask);
    log_file = $fopen({dir, "/events.log"}, "w");
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // PHY
  logic [31:0] phy_rx_data;
  logic        phy_rx_valid;

  assign phy_rx_data = stimulus[cycle][31:0];
  assign phy_rx_valid = stimulus[cycle][32];

  // link front
  logic        cw_valid;
  logic [31:0] cw_data;
  logic        cw_first;
  logic        cw_last;
  logic [4:0]  cw_number;
  logic [10:0] sf_cycle;
  logic        sf_locked;
  logic        sf_burst_start;
  logic        sf_marker_found;
  logic        ev_marker_missed;

  link_front u_link (
    .clk(clk),
    .rst_n(rst_n),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_first(cw_first),
    .cw_last(cw_last),
    .cw_number(cw_number),
    .sf_cycle(sf_cycle),
    .sf_locked(sf_locked),
    .sf_burst_start(sf_burst_start),
    .sf_marker_found(sf_marker_found),
    .ev_marker_missed(ev_marker_missed)
  );

  // Decoder stand-in: drops the parity words, delays by a fixed latency and
  // flags the codewords that the test lists as uncorrectable.
  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic        first;
    logic        last;
    logic [4:0]  number;
    logic        bad;
  } dec_word_t;

  dec_word_t delay_line [DECODER_DELAY];
  int        cw_position = 0;
  int        cw_burst = -1;

  always @(posedge clk) begin
    automatic int position = cw_first ? 0 : cw_position + 1;
    automatic int burst = (cw_valid && cw_first && cw_number == 0) ? cw_burst + 1 : cw_burst;
    automatic dec_word_t entry;
    if (cw_valid) begin
      cw_position <= position;
      cw_burst <= burst;
    end
    entry.valid = cw_valid && position < 58;
    entry.data = cw_data;
    entry.first = position == 0;
    entry.last = position == 57;
    entry.number = cw_number;
    entry.bad = position == 57 && burst >= 0 && burst < BURSTS && bad_mask[burst][cw_number];
    delay_line[0] <= entry;
    for (int i = 1; i < DECODER_DELAY; i++) begin
      delay_line[i] <= delay_line[i - 1];
    end
  end

  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic [4:0]  dec_number;
  logic        dec_bad;

  assign dec_valid = delay_line[DECODER_DELAY - 1].valid;
  assign dec_data = delay_line[DECODER_DELAY - 1].data;
  assign dec_first = delay_line[DECODER_DELAY - 1].first & dec_valid;
  assign dec_last = delay_line[DECODER_DELAY - 1].last & dec_valid;
  assign dec_number = delay_line[DECODER_DELAY - 1].number;
  assign dec_bad = delay_line[DECODER_DELAY - 1].bad & dec_last;

  // parser
  logic        hdr_valid;
  logic [15:0] hdr_first_a;
  logic [7:0]  hdr_count_a;
  logic [15:0] hdr_first_b;
  logic [7:0]  hdr_count_b;
  logic        burst_done;
  logic        q_valid_a;
  logic [15:0] q_seq_a;
  logic        q_frame_start_a;
  logic        q_accept_a;
  logic        q_valid_b;
  logic [15:0] q_seq_b;
  logic        q_frame_start_b;
  logic        q_accept_b;
  logic        mark_valid_a;
  logic [15:0] mark_seq_a;
  logic        mark_valid_b;
  logic [15:0] mark_seq_b;
  logic        wr_en_a;
  logic [10:0] wr_addr_a;
  logic [31:0] wr_data_a;
  logic        wr_en_b;
  logic [9:0]  wr_addr_b;
  logic [31:0] wr_data_b;
  logic        ev_crc_error;

  // tracker stand-in: refuses every seventh sequence number
  function automatic logic accepts(input logic stream, input logic [15:0] seq);
    return (32'(seq) + (stream ? 32'd2 : 32'd0)) % 32'd7 != 32'd3;
  endfunction

  assign q_accept_a = q_valid_a && accepts(1'b0, q_seq_a);
  assign q_accept_b = q_valid_b && accepts(1'b1, q_seq_b);

  container_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_number(dec_number),
    .dec_bad(dec_bad),
    .dec_fixed(3'd0),
    .marker_found(sf_marker_found),
    .hdr_valid(hdr_valid),
    .hdr_first_a(hdr_first_a),
    .hdr_count_a(hdr_count_a),
    .hdr_first_b(hdr_first_b),
    .hdr_count_b(hdr_count_b),
    .burst_done(burst_done),
    .q_valid_a(q_valid_a),
    .q_seq_a(q_seq_a),
    .q_frame_start_a(q_frame_start_a),
    .q_accept_a(q_accept_a),
    .q_valid_b(q_valid_b),
    .q_seq_b(q_seq_b),
    .q_frame_start_b(q_frame_start_b),
    .q_accept_b(q_accept_b),
    .mark_valid_a(mark_valid_a),
    .mark_seq_a(mark_seq_a),
    .mark_valid_b(mark_valid_b),
    .mark_seq_b(mark_seq_b),
    .wr_en_a(wr_en_a),
    .wr_addr_a(wr_addr_a),
    .wr_data_a(wr_data_a),
    .wr_en_b(wr_en_b),
    .wr_addr_b(wr_addr_b),
    .wr_data_b(wr_data_b),
    .ev_crc_error(ev_crc_error)
  );

  // event log, one line per event, sampled at the end of each cycle
  logic locked_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (sf_locked != locked_seen) begin
        $fdisplay(log_file, "L %0d %0d", cycle, sf_locked);
      end
      locked_seen <= sf_locked;
      if (cw_valid) begin
        $fdisplay(log_file, "C %0d %08x %0d %0d %0d", cycle, cw_data, cw_first, cw_last, cw_number);
      end
      if (sf_burst_start) begin
        $fdisplay(log_file, "S %0d", cycle);
      end
      if (ev_marker_missed) begin
        $fdisplay(log_file, "M %0d", cycle);
      end
      if (sf_locked && sf_cycle == 11'd0) begin
        $fdisplay(log_file, "Z %0d", cycle);
      end
      if (dec_last) begin
        $fdisplay(log_file, "O %0d %0d %0d", cycle, dec_number, dec_bad);
      end
      if (hdr_valid) begin
        $fdisplay(log_file, "H %0d %04x %02x %04x %02x", cycle, hdr_first_a, hdr_count_a, hdr_first_b, hdr_count_b);
      end
      if (q_valid_a) begin
        $fdisplay(log_file, "Q %0d 0 %04x %0d %0d", cycle, q_seq_a, q_frame_start_a, q_accept_a);
      end
      if (q_valid_b) begin
        $fdisplay(log_file, "Q %0d 1 %04x %0d %0d", cycle, q_seq_b, q_frame_start_b, q_accept_b);
      end
      if (wr_en_a) begin
        $fdisplay(log_file, "W %0d 0 %0d %08x", cycle, wr_addr_a, wr_data_a);
      end
      if (wr_en_b) begin
        $fdisplay(log_file, "W %0d 1 %0d %08x", cycle, wr_addr_b, wr_data_b);
      end
      if (mark_valid_a) begin
        $fdisplay(log_file, "K %0d 0 %04x", cycle, mark_seq_a);
      end
      if (mark_valid_b) begin
        $fdisplay(log_file, "K %0d 1 %04x", cycle, mark_seq_b);
      end
      if (ev_crc_error) begin
        $fdisplay(log_file, "E %0d", cycle);
      end
      if (burst_done) begin
        $fdisplay(log_file, "D %0d", cycle);
      end
    end
    if (cycle + 1 >= cycles) begin
      $fclose(log_file);
      $finish;
    end
  end

endmodule
