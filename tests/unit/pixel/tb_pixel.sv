// Unit testbench of stream_fifo and pixel_engine with a port-level model.
`timescale 1ps / 1ps

module tb_pixel #(
  parameter int P = 32,
  parameter int BANKS = 4,
  parameter int H_STEP = 128,
  parameter int PIX_PERIOD = 10101,
  parameter bit FULL = 1'b0
);

  localparam int ADDR_BITS = $clog2(BANKS * 512);
  localparam int WORDS = BANKS * 512;
  localparam int WR_PERIOD = 8333;
  // counter to port
  localparam int LATENCY = 4;

  // clocks and reset
  logic pix_clk = 1'b0;
  logic wr_clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(WR_PERIOD / 2) wr_clk = ~wr_clk;

  // stimulus
  logic                     cfg_enable = 1'b0;
  logic [11:0]              cfg_h_active;
  logic [11:0]              cfg_h_total;
  logic [11:0]              cfg_h_sync_start;
  logic [11:0]              cfg_h_sync_end;
  logic [11:0]              cfg_v_active;
  logic [11:0]              cfg_v_total;
  logic [11:0]              cfg_v_sync_start;
  logic [11:0]              cfg_v_sync_end;
  logic                     start_toggle = 1'b0;
  logic [5:0]               start_slot = '0;
  logic [63:0]              received = '0;
  logic                     rx_running = 1'b0;
  logic                     pos_req_toggle = 1'b0;
  logic                     wr_en = 1'b0;
  logic [ADDR_BITS - 1 : 0] wr_addr = '0;
  logic [31:0]              wr_data = '0;

  // DUT outputs
  logic [7:0]               read_count_gray;
  logic                     loaded;
  logic                     active;
  logic                     pos_ack_toggle;
  logic [11:0]              pos_line;
  logic [11:0]              pos_pixel;
  logic                     rd_en;
  logic [ADDR_BITS - 1 : 0] rd_addr;
  logic [31:0]              rd_data;
  logic [23:0]              rgb;
  logic                     hsync;
  logic                     vsync;
  logic                     de;
  logic                     ev_black;
  logic                     ev_frame;

  stream_fifo #(
    .BANKS(BANKS)
  ) u_fifo (
    .wr_clk (wr_clk),
    .wr_en  (wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_clk (pix_clk),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  pixel_engine #(
    .P    (P),
    .BANKS(BANKS)
  ) u_engine (
    .clk             (pix_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_enable      (cfg_enable),
    .cfg_h_active    (cfg_h_active),
    .cfg_h_total     (cfg_h_total),
    .cfg_h_sync_start(cfg_h_sync_start),
    .cfg_h_sync_end  (cfg_h_sync_end),
    .cfg_v_active    (cfg_v_active),
    .cfg_v_total     (cfg_v_total),
    .cfg_v_sync_start(cfg_v_sync_start),
    .cfg_v_sync_end  (cfg_v_sync_end),
    .start_toggle    (start_toggle),
    .start_slot      (start_slot),
    .received        (received),
    .rx_running      (rx_running),
    .pos_req_toggle  (pos_req_toggle),
    .read_count_gray (read_count_gray),
    .loaded          (loaded),
    .active          (active),
    .pos_ack_toggle  (pos_ack_toggle),
    .pos_line        (pos_line),
    .pos_pixel       (pos_pixel),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .rgb             (rgb),
    .hsync           (hsync),
    .vsync           (vsync),
    .de              (de),
    .ev_black        (ev_black),
    .ev_frame        (ev_frame)
  );

  // error reporting
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  // FIFO contents and the timing the engine is expected to use
  logic [31:0] model_mem [WORDS];
  logic [63:0] model_received;
  int ha;
  int ht;
  int hss;
  int hse;
  int va;
  int vt;
  int vss;
  int vse;

  function automatic logic [31:0] pattern(input int address, input int seed);
    logic [31:0] value;
    value = 32'(address) * 32'h9E37_79B1 + 32'(seed) * 32'h85EB_CA6B;
    return value ^ (value >> 15);
  endfunction

  task automatic write_fifo(input int first, input int count, input int seed);
    for (int a = first; a < first + count; a++) begin
      @(posedge wr_clk);
      #1;
      wr_en = 1'b1;
      wr_addr = ADDR_BITS'(a);
      wr_data = pattern(a, seed);
      model_mem[a] = pattern(a, seed);
    end
    @(posedge wr_clk);
    #1;
    wr_en = 1'b0;
  endtask

  task automatic set_timing(input int h_active, input int h_total, input int h_start, input int h_end,
                            input int v_active, input int v_total, input int v_start, input int v_end);
    cfg_h_active = 12'(h_active);
    cfg_h_total = 12'(h_total);
    cfg_h_sync_start = 12'(h_start);
    cfg_h_sync_end = 12'(h_end);
    cfg_v_active = 12'(v_active);
    cfg_v_total = 12'(v_total);
    cfg_v_sync_start = 12'(v_start);
    cfg_v_sync_end = 12'(v_end);
  endtask

  task automatic take_timing();
    ha = int'(cfg_h_active);
    ht = int'(cfg_h_total);
    hss = int'(cfg_h_sync_start);
    hse = int'(cfg_h_sync_end);
    va = int'(cfg_v_active);
    vt = int'(cfg_v_total);
    vss = int'(cfg_v_sync_start);
    vse = int'(cfg_v_sync_end);
  endtask

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // port model state
  bit       aligned = 0;
  int       ref_x = 0;
  int       ref_y = 0;
  bit       model_loaded = 0;
  bit       model_reading = 0;
  int       model_start = 0;
  int       lines_read = 0;
  int       dont_care = 0;
  int       disabled_cycles = 0;
  int       black_seen = 0;
  int       black_expected = 0;
  int       count_base = 0;
  int       frames_checked = 0;
  int       pixels_checked = 0;
  int       black_pixels = 0;
  int       cycle = 0;
  int       first_de_cycle = -1;
  bit       previous_vsync = 0;
  bit       previous_de = 0;
  bit       previous_loaded = 0;
  logic [7:0] previous_gray = '0;
  int       expected_slot = 0;
  int       unloaded_cycles = 0;

  function automatic int words_per_line();
    return ha * 3 / 4;
  endfunction

  function automatic int containers_per_line();
    return ha * 3 / 4 / P;
  endfunction

  function automatic logic [23:0] model_pixel(input int x, input int line);
    logic [23:0] pixel;
    logic [31:0] value;
    int byte_index;
    int global_word;
    int container;
    int slot;
    pixel = '0;
    for (int j = 0; j < 3; j++) begin
      byte_index = 3 * x + j;
      global_word = line * words_per_line() + byte_index / 4;
      container = global_word / P;
      slot = (model_start + container) % 64;
      value = model_received[slot] ? model_mem[slot * P + global_word % P] : 32'd0;
      pixel = {pixel[15:0], value[31 - 8 * (byte_index % 4) -: 8]};
    end
    return pixel;
  endfunction

  function automatic int missing_in_line(input int line);
    int count;
    count = 0;
    for (int c = 0; c < containers_per_line(); c++) begin
      if (!model_received[(model_start + line * containers_per_line() + c) % 64]) begin
        count++;
      end
    end
    return count;
  endfunction

  // cycles from the port position to the next port frame start
  function automatic int to_frame_start();
    int position;
    position = ref_y * ht + ref_x;
    return (vss * ht - position + ht * vt) % (ht * vt);
  endfunction

  // port checker
  always @(negedge pix_clk) begin
    cycle++;
    if (!rst_n) begin
      aligned = 0;
    end else if (!cfg_enable) begin
      aligned = 0;
      model_loaded = 0;
      model_reading = 0;
      first_de_cycle = -1;
      disabled_cycles++;
      if (disabled_cycles > 4) begin
        checks++;
        if (rgb != 0 || hsync || vsync || de || ev_black || ev_frame || loaded || active || rd_en) begin
          fail("outputs not low while disabled");
        end
      end
    end else begin
      disabled_cycles = 0;

      // advance the reference position
      if (aligned) begin
        ref_x++;
        if (ref_x == ht) begin
          ref_x = 0;
          ref_y++;
          if (ref_y == vt) begin
            ref_y = 0;
          end
        end
      end else begin
        if (de && !previous_de && first_de_cycle < 0) begin
          first_de_cycle = cycle;
        end
        if (vsync && !previous_vsync) begin
          aligned = 1;
          ref_x = 0;
          ref_y = vss;
          checks++;
          if (cycle - first_de_cycle != vss * ht) begin
            fail($sformatf("first frame after enable does not start at x=0, y=0 (%0d cycles to vsync)",
                           cycle - first_de_cycle));
          end
        end
      end

      if (aligned) begin
        bit exp_de;
        bit exp_hsync;
        bit exp_vsync;
        logic [23:0] exp_rgb;
        logic [7:0] count;

        exp_de = ref_x < ha && ref_y < va;
        exp_hsync = ref_x >= hss && ref_x < hse;
        exp_vsync = ref_y >= vss && ref_y < vse;

        // reading starts at the first port frame top after the load
        if (ref_x == 0 && ref_y == 0 && model_loaded && !model_reading) begin
          model_reading = 1;
          lines_read = 0;
        end

        checks++;
        if (de != exp_de || hsync != exp_hsync || vsync != exp_vsync) begin
          fail($sformatf("syncs at x=%0d y=%0d: de %b/%b hsync %b/%b vsync %b/%b", ref_x, ref_y,
                         de, exp_de, hsync, exp_hsync, vsync, exp_vsync));
        end

        exp_rgb = (exp_de && model_reading) ? model_pixel(ref_x, lines_read) : 24'd0;
        if (dont_care > 0) begin
          dont_care--;
        end else begin
          checks++;
          if (exp_de) begin
            pixels_checked++;
            if (exp_rgb == 0) begin
              black_pixels++;
            end
          end
          if (rgb != exp_rgb) begin
            fail($sformatf("rgb at x=%0d y=%0d line %0d: %06h, expected %06h", ref_x, ref_y, lines_read,
                           rgb, exp_rgb));
          end
        end

        if (model_reading && ref_y < va && ref_x == ha - 1) begin
          black_expected += missing_in_line(lines_read);
          lines_read++;
        end

        // frame start: pulse, load position, black and count totals
        checks++;
        if (ev_frame != (to_frame_start() == LATENCY)) begin
          fail($sformatf("ev_frame %b at x=%0d y=%0d", ev_frame, ref_x, ref_y));
        end
        if (loaded && !previous_loaded) begin
          checks++;
          if (to_frame_start() != LATENCY - 1) begin
            fail($sformatf("loaded rose away from a frame start (x=%0d y=%0d)", ref_x, ref_y));
          end
          model_loaded = 1;
          model_reading = 0;
          model_start = expected_slot;
          count_base = int'(gray_to_binary(read_count_gray));
          black_expected = black_seen;
        end
        if (vsync && !previous_vsync && model_reading && dont_care == 0) begin
          frames_checked++;
          count = gray_to_binary(read_count_gray);
          checks++;
          if (count != 8'(count_base + lines_read * containers_per_line())) begin
            fail($sformatf("finished count %0d, expected %0d", count,
                           8'(count_base + lines_read * containers_per_line())));
          end
          checks++;
          if (black_seen != black_expected) begin
            fail($sformatf("ev_black pulses %0d, expected %0d", black_seen, black_expected));
          end
        end
      end

      // reads and counting only while loaded
      checks++;
      if (rd_en && !loaded && !previous_loaded) begin
        fail("FIFO read while not loaded");
      end
      if (!loaded && unloaded_cycles > 6 && read_count_gray != previous_gray) begin
        fail("count changed while not loaded");
      end
    end

    // Gray count moves by one bit at a time
    if (rst_n) begin
      checks++;
      if ($countones(read_count_gray ^ previous_gray) > 1) begin
        fail($sformatf("Gray count jumped from %02h to %02h", previous_gray, read_count_gray));
      end
    end
    if (ev_black) begin
      black_seen++;
    end
    if (!loaded) begin
      model_loaded = 0;
      model_reading = 0;
      unloaded_cycles++;
    end else begin
      unloaded_cycles = 0;
    end
    previous_vsync = vsync;
    previous_de = de;
    previous_loaded = loaded;
    previous_gray = read_count_gray;
  end

  // position snapshot: the held position must be the counter position at a
  // cycle inside the handshake, which leads the port by the latency
  int pos_request_cycle;
  int pos_window [$];

  always @(negedge pix_clk) begin
    if (aligned) begin
      int x;
      int y;
      x = ref_x + LATENCY;
      y = ref_y;
      if (x >= ht) begin
        x -= ht;
        y = (y + 1) % vt;
      end
      pos_window.push_back(y * 4096 + x);
    end
  end

  task automatic position_snapshot();
    logic expected_ack;
    bit found;
    int held;
    int previous_held;
    pos_window.delete();
    expected_ack = ~pos_ack_toggle;
    @(negedge pix_clk);
    pos_req_toggle = ~pos_req_toggle;
    previous_held = int'(pos_line) * 4096 + int'(pos_pixel);
    for (int i = 0; i < 20 && pos_ack_toggle != expected_ack; i++) begin
      previous_held = int'(pos_line) * 4096 + int'(pos_pixel);
      @(negedge pix_clk);
    end
    checks++;
    if (pos_ack_toggle != expected_ack) begin
      fail("position snapshot not acknowledged");
      return;
    end
    held = int'(pos_line) * 4096 + int'(pos_pixel);
    checks++;
    if (held != previous_held) begin
      fail("held position changed with the ack");
    end
    found = 0;
    foreach (pos_window[i]) begin
      if (pos_window[i] == held) begin
        found = 1;
      end
    end
    checks++;
    if (!found) begin
      fail($sformatf("position snapshot y=%0d x=%0d outside the handshake", pos_line, pos_pixel));
    end
  endtask

  // stimulus helpers
  task automatic cycles(input int count);
    repeat (count) @(negedge pix_clk);
  endtask

  task automatic wait_port_line(input int line, input int pixel);
    do begin
      @(negedge pix_clk);
    end while (!(aligned && ref_y == line && ref_x == pixel));
  endtask

  task automatic start_stream(input int slot);
    start_slot = 6'(slot);
    expected_slot = slot;
    #(PIX_PERIOD / 3);
    start_toggle = ~start_toggle;
  endtask

  task automatic wait_frames(input int count);
    repeat (count) wait_port_line(vss, 0);
  endtask

  initial begin
    int missing_slots [6];
    missing_slots = '{1, 17, 33, 62, 63, 45};

    // FULL runs a few frames of the default timing, otherwise a small frame
    if (!FULL) begin
      set_timing(H_STEP, H_STEP + 40, H_STEP + 8, H_STEP + 20, 8, 12, 9, 11);
    end else if (P == 32) begin
      set_timing(1920, 2200, 2008, 2052, 720, 750, 725, 730);
    end else begin
      set_timing(1280, 1500, 1328, 1360, 480, 500, 483, 488);
    end
    received = '1;
    foreach (missing_slots[i]) begin
      received[missing_slots[i]] = 1'b0;
    end
    model_received = received;

    repeat (10) @(posedge pix_clk);
    rst_n = 1'b1;

    // FIFO filled while the engine is disabled
    write_fifo(0, WORDS, 1);
    cycles(20);

    // enabled, stream down: syncs only
    take_timing();
    cfg_enable = 1'b1;
    wait_frames(2);
    checks++;
    if (!active) begin
      fail("active low while enabled");
    end

    // a change of the timing inputs while enabled is ignored
    cfg_h_total = cfg_h_total + 12'd8;
    cfg_v_sync_start = cfg_v_sync_start - 12'd1;

    // stream start near the top of the FIFO, so the read pointer wraps
    rx_running = 1'b1;
    start_stream(60);
    wait_frames(5);
    $display("start at slot 60: %0d frames, %0d black of %0d pixels", frames_checked, black_pixels,
             pixels_checked);
    if (FULL) begin
      finish_test(3);
    end

    // a retransmission fills two slots during the blanking
    received[17] = 1'b1;
    received[62] = 1'b1;
    model_received = received;
    wait_frames(2);

    // new start while loaded, in the middle of a line
    wait_port_line(3, 20);
    start_stream(5);
    dont_care = 20;
    wait_frames(3);

    // two starts before one frame start: the second is loaded
    wait_port_line(2, 0);
    start_stream(20);
    dont_care = 20;
    cycles(60);
    start_stream(33);
    wait_frames(3);

    // position snapshots
    for (int i = 0; i < 8; i++) begin
      cycles(97 + 31 * i);
      position_snapshot();
    end

    // stream stops in the middle of a line: black, no reads, no count
    wait_port_line(4, 30);
    rx_running = 1'b0;
    dont_care = 20;
    wait_frames(2);
    checks++;
    if (loaded) begin
      fail("loaded while rx_running is low");
    end

    // running again without a new start: still black
    rx_running = 1'b1;
    wait_frames(2);
    checks++;
    if (loaded) begin
      fail("loaded without a new start");
    end
    start_stream(40);
    wait_frames(3);

    // disable, then enable with other timing
    cfg_enable = 1'b0;
    cycles(300);
    set_timing(2 * H_STEP, 2 * H_STEP + 52, 2 * H_STEP + 4, 2 * H_STEP + 30, 5, 9, 6, 8);
    take_timing();
    cfg_enable = 1'b1;
    wait_frames(2);
    checks++;
    if (loaded) begin
      fail("loaded after re-enable without a start");
    end
    start_stream(2);
    wait_frames(4);

    finish_test(15);
  end

  task automatic finish_test(input int frames_needed);
    $display("frames with full checks %0d, pixels %0d (black %0d), checks %0d", frames_checked,
             pixels_checked, black_pixels, checks);
    if (errors == 0 && frames_checked >= frames_needed) begin
      $display("PASS tb_pixel P=%0d BANKS=%0d FULL=%0d", P, BANKS, FULL);
    end else begin
      $display("FAIL tb_pixel P=%0d BANKS=%0d FULL=%0d: %0d errors, %0d frames checked", P, BANKS,
               FULL, errors, frames_checked);
    end
    $finish;
  endtask

  initial begin
    #(64'd500_000_000_000);
    $display("FAIL tb_pixel: timeout");
    $finish;
  end

endmodule
