// Closed-loop downlink transmitter and uplink reader of the stop-restart bench
`timescale 1ns/1ps

module sr_link_tx
  import drx_tb_pkg::*;
(
  input  logic        clk,
  output logic [31:0] phy_rx_data,
  output logic        phy_rx_valid,
  input  logic [15:0] phy_tx_data,
  input  logic        phy_tx_valid
);

  // settings from the bench
  int          frame_len [2] = '{45, 60};
  bit          lose_enable = 1'b1;

  // link timing
  int          cycle = SF_CYCLES - 1;
  int          superframe = 0;
  logic [15:0] sf_count = 16'h0001;
  logic [31:0] line_words [BURST_WORDS];
  logic [31:0] next_words [BURST_WORDS];

  // streams as the transmitter sees them
  logic [15:0] next_new [2] = '{16'h0100, 16'h0800};
  logic [15:0] epoch [2] = '{16'h0100, 16'h0800};
  logic [15:0] epochs [2][$];
  bit          start_chosen [2] = '{1'b0, 1'b0};
  int          reported_state [2] = '{0, 0};
  int          reported_base [2] = '{0, 0};
  bit          window_fresh = 1'b0;
  int          retry_stream [$];
  int          retry_seq [$];

  // uplink records
  logic [15:0] window_words [$];
  int          windows_seen = 0;
  int          bad_windows = 0;
  int          requests_seen [2] = '{0, 0};
  int          losses_made = 0;
  int          retries_sent = 0;
  int          starts_sent [2] = '{0, 0};

  function automatic bit is_frame_start(int x, logic [15:0] seq);
    foreach (epochs[x][i]) begin
      logic [15:0] distance = seq - epochs[x][i];
      if (int'(distance) % frame_len[x] == 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] window_base(int x);
    return next_new[x] - ((next_new[x] - 16'(reported_base[x])) & 16'h0FFF);
  endfunction

  // Field and CRC arithmetic by table, in a class so that Verilator keeps the
  // methods as calls instead of inlining and unrolling them into every caller.
  class codec;
    logic [7:0]  gf_times [8][256];
    logic [31:0] crc_table [256];
    logic [30:0] lfsr;

    function new();
      gen_t g = rs_generator();
      for (int i = 0; i < 8; i++)
        for (int v = 0; v < 256; v++) gf_times[i][v] = gf_mul(8'(v), g[i]);
      for (int v = 0; v < 256; v++) begin
        logic [31:0] entry = {v[7:0], 24'h0};
        for (int k = 0; k < 8; k++) entry = {entry[30:0], 1'b0} ^ (entry[31] ? 32'h04C1_1DB7 : 32'h0);
        crc_table[v] = entry;
      end
    endfunction

    function logic [63:0] parity_of(data_words_t data);
      logic [7:0] remainder [8];
      logic [7:0] feedback;
      for (int i = 0; i < 8; i++) remainder[i] = 8'h00;
      for (int w = 0; w < DATA_WORDS; w++)
        for (int b = 0; b < 4; b++) begin
          feedback = data[w][31 - 8 * b -: 8] ^ remainder[7];
          for (int i = 7; i >= 1; i--) remainder[i] = remainder[i - 1] ^ gf_times[i][feedback];
          remainder[0] = gf_times[0][feedback];
        end
      return {remainder[7], remainder[6], remainder[5], remainder[4],
              remainder[3], remainder[2], remainder[1], remainder[0]};
    endfunction

    function logic [31:0] crc_word(logic [31:0] crc, logic [31:0] word);
      for (int b = 0; b < 4; b++) crc = {crc[23:0], 8'h0} ^ crc_table[crc[31:24] ^ word[31 - 8 * b -: 8]];
      return crc;
    endfunction

    function void reseed();
      lfsr = SCRAMBLER_SEED;
    endfunction

    function logic [31:0] scrambled(logic [31:0] word);
      return scramble(word, lfsr);
    endfunction

    function logic [31:0] header_word(int x, bit start, logic [15:0] seq);
      return container_header(x, start, seq);
    endfunction

    function logic [31:0] pointer_of(int offset);
      return pointer_word(offset);
    endfunction

    function logic [31:0] payload_word(int x, logic [15:0] seq, int j);
      return pixel_word(x, seq, j);
    endfunction
  endclass

  codec code = new();

  // uplink window: header, requests, eight status words, fill
  function automatic void parse_window();
    int i = 1;
    if (window_words.size() != WINDOW_WORDS || window_words[0] != UPLINK_HEADER) begin
      bad_windows++;
      return;
    end
    retry_stream.delete();
    retry_seq.delete();
    while (i < WINDOW_WORDS && window_words[i][15:14] == 2'b01) begin
      int x = window_words[i][13];
      logic [15:0] low = {3'b000, window_words[i][12:0]};
      retry_stream.push_back(x);
      retry_seq.push_back(int'(next_new[x] - ((next_new[x] - low) & 16'h1FFF)));
      requests_seen[x]++;
      i++;
    end
    if (i + 8 > WINDOW_WORDS) begin
      bad_windows++;
      return;
    end
    for (int k = 0; k < 8; k++)
      if (window_words[i + k][15:14] != 2'b10) begin
        bad_windows++;
        return;
      end
    reported_state[0] = window_words[i][13:12];
    reported_base[0] = window_words[i][11:0];
    reported_state[1] = window_words[i + 3][13:12];
    reported_base[1] = window_words[i + 3][11:0];
    window_fresh = 1'b1;
    windows_seen++;
  endfunction

  // next burst: retries first, then new containers of both streams in turn
  function automatic void build_burst();
    logic [31:0] area [AREA_WORDS];
    bit          header_at [AREA_WORDS];
    int          pick_stream [$];
    int          pick_seq [$];
    bit          pick_new [$];
    logic [15:0] first_new [2];
    int          limit [2];
    int          count [2];
    bit          open [2];
    int          used = 2;
    int          index;
    logic [31:0] crc;
    data_words_t data;
    logic [63:0] parity;

    for (int x = 0; x < 2; x++) begin
      first_new[x] = next_new[x];
      limit[x] = 0;
      count[x] = 0;
      if (!window_fresh) begin
        start_chosen[x] = 1'b0;
        continue;
      end
      if (reported_state[x] == 1) begin
        if (!start_chosen[x]) begin
          epoch[x] = next_new[x] + 16'd128;
          epochs[x].push_back(epoch[x]);
          start_chosen[x] = 1'b1;
          starts_sent[x]++;
        end
        first_new[x] = epoch[x];
        limit[x] = W;
      end else if (reported_state[x] == 2) begin
        logic [15:0] ahead = window_base(x) + 16'(W) - next_new[x];
        start_chosen[x] = 1'b0;
        limit[x] = ahead <= W ? int'(ahead) : 0;
      end else begin
        start_chosen[x] = 1'b0;
      end
    end

    // retries of running streams, while still ahead of the display
    foreach (retry_seq[i]) begin
      int x = retry_stream[i];
      logic [15:0] seq = 16'(retry_seq[i]);
      if (window_fresh && reported_state[x] == 2 && seq - window_base(x) < next_new[x] - window_base(x)
          && used + container_words(x) <= AREA_WORDS) begin
        pick_stream.push_back(x);
        pick_seq.push_back(seq);
        pick_new.push_back(1'b0);
        used += container_words(x);
        retries_sent++;
      end
    end

    open[0] = limit[0] > 0;
    open[1] = limit[1] > 0;
    while (open[0] || open[1]) begin
      for (int x = 0; x < 2; x++) begin
        if (!open[x]) continue;
        if (count[x] >= limit[x] || used + container_words(x) > AREA_WORDS) begin
          open[x] = 1'b0;
          continue;
        end
        pick_stream.push_back(x);
        pick_seq.push_back(int'(first_new[x]) + count[x]);
        pick_new.push_back(1'b1);
        used += container_words(x);
        count[x]++;
      end
    end

    // The last new container of every fourth burst is counted in the header
    // but not sent, so the receiver requests it and the retry path runs.
    if (lose_enable && superframe % 4 == 1 && pick_new.size() > 0 && pick_new[$]
        && count[pick_stream[$]] >= 2) begin
      void'(pick_stream.pop_back());
      void'(pick_seq.pop_back());
      void'(pick_new.pop_back());
      losses_made++;
    end

    // data area
    for (int i = 0; i < AREA_WORDS; i++) begin
      area[i] = 32'h0;
      header_at[i] = 1'b0;
    end
    area[0] = {sf_count, 8'(count[0]), 8'(count[1])};
    area[1] = {first_new[0], first_new[1]};
    index = 2;
    foreach (pick_seq[i]) begin
      int x = pick_stream[i];
      logic [15:0] seq = 16'(pick_seq[i]);
      bit start = int'(16'(seq - epoch[x])) % frame_len[x] == 0;
      header_at[index] = 1'b1;
      area[index] = code.header_word(x, start, seq);
      crc = code.crc_word(32'hFFFF_FFFF, area[index++]);
      for (int j = 0; j < payload_words(x); j++) begin
        area[index] = code.payload_word(x, seq, j);
        crc = code.crc_word(crc, area[index++]);
      end
      area[index++] = ~crc;
    end

    // codewords, scrambled data words and raw parity
    next_words[0] = MARKER_0;
    next_words[1] = MARKER_1;
    code.reseed();
    for (int c = 0; c < CODEWORDS; c++) begin
      int offset = POINTER_NONE;
      for (int i = AREA_PER_CODEWORD - 1; i >= 0; i--)
        if (header_at[c * AREA_PER_CODEWORD + i]) offset = i;
      data[0] = code.pointer_of(offset);
      for (int i = 0; i < AREA_PER_CODEWORD; i++) data[i + 1] = area[c * AREA_PER_CODEWORD + i];
      parity = code.parity_of(data);
      for (int i = 0; i < DATA_WORDS; i++) next_words[2 + c * CODEWORD_WORDS + i] = code.scrambled(data[i]);
      next_words[2 + c * CODEWORD_WORDS + 58] = parity[63:32];
      next_words[2 + c * CODEWORD_WORDS + 59] = parity[31:0];
    end

    for (int x = 0; x < 2; x++)
      if (limit[x] > 0) next_new[x] = first_new[x] + 16'(count[x]);
    sf_count++;
    window_fresh = 1'b0;
    retry_stream.delete();
    retry_seq.delete();
  endfunction

  initial begin
    epochs[0].push_back(epoch[0]);
    epochs[1].push_back(epoch[1]);
    build_burst();
    phy_rx_data = 32'h0;
    phy_rx_valid = 1'b0;
  end

  // The words change 1 ns after the edge, inside the port's valid window.
  always @(posedge clk) begin
    if (phy_tx_valid === 1'b1) begin
      window_words.push_back(phy_tx_data);
    end else if (window_words.size() > 0) begin
      parse_window();
      window_words.delete();
    end

    cycle = (cycle + 1) % SF_CYCLES;
    if (cycle == 0) begin
      line_words = next_words;
      superframe++;
    end
    if (cycle == SF_CYCLES - 8) build_burst();

    phy_rx_valid <= #1 cycle < BURST_WORDS;
    phy_rx_data <= #1 cycle < BURST_WORDS ? line_words[cycle] : 32'h0;
  end

endmodule
