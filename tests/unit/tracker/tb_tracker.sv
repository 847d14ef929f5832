// Directed unit test of the two sequence trackers and the uplink scheduler
`timescale 1ns / 1ps

module tb_tracker;
  import drx_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = !clk;

  // superframe timing
  logic [10:0] sf_cycle = 11'd0;
  logic        sf_locked = 1'b1;
  logic        sf_burst_start;

  always @(posedge clk) begin
    sf_cycle <= sf_cycle + 11'd1;
  end

  assign sf_burst_start = sf_cycle == 11'd2;

  // parser side, driven on the falling edge
  logic        q_valid_a = 0;
  logic [15:0] q_seq_a = 0;
  logic        q_fs_a = 0;
  logic        q_accept_a;
  logic        mark_valid_a = 0;
  logic [15:0] mark_seq_a = 0;
  logic        q_valid_b = 0;
  logic [15:0] q_seq_b = 0;
  logic        q_fs_b = 0;
  logic        q_accept_b;
  logic        mark_valid_b = 0;
  logic [15:0] mark_seq_b = 0;
  logic        hdr_valid = 0;
  logic [15:0] hdr_first_a = 0;
  logic [7:0]  hdr_count_a = 0;
  logic [15:0] hdr_first_b = 0;
  logic [7:0]  hdr_count_b = 0;
  logic        burst_done = 0;

  // pixel side
  logic [7:0]  count_a = 0;
  logic [7:0]  count_b = 0;
  logic        loaded_a = 0;
  logic        loaded_b = 0;
  logic        active_a = 0;
  logic        active_b = 0;

  logic [63:0] pending_a;
  logic [63:0] pending_b;
  logic [15:0] base_a;
  logic [15:0] base_b;
  logic [1:0]  state_a;
  logic [1:0]  state_b;
  logic        req_valid_a;
  logic [5:0]  req_slot_a;
  logic        req_valid_b;
  logic [5:0]  req_slot_b;
  logic        pos_req;
  logic [11:0] pos_line_a;
  logic [11:0] pos_pixel_a;
  logic [11:0] pos_line_b;
  logic [11:0] pos_pixel_b;
  logic        start_toggle_a;
  logic [5:0]  start_slot_a;
  logic [63:0] received_a;
  logic        rx_running_a;
  logic        pos_req_toggle_a;
  logic        start_toggle_b;
  logic [5:0]  start_slot_b;
  logic [63:0] received_b;
  logic        rx_running_b;
  logic        pos_req_toggle_b;
  logic [15:0] phy_tx_data;
  logic        phy_tx_valid;
  logic        ev_req_a;
  logic        ev_req_b;

  seq_tracker #(.P(P_A)) u_track_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .q_valid        (q_valid_a),
    .q_seq          (q_seq_a),
    .q_frame_start  (q_fs_a),
    .q_accept       (q_accept_a),
    .mark_valid     (mark_valid_a),
    .mark_seq       (mark_seq_a),
    .hdr_valid      (hdr_valid),
    .hdr_first      (hdr_first_a),
    .hdr_count      (hdr_count_a),
    .burst_done     (burst_done),
    .pending        (pending_a),
    .base           (base_a),
    .state          (state_a),
    .req_valid      (req_valid_a),
    .req_slot       (req_slot_a),
    .pos_req        (pos_req),
    .pos_line       (pos_line_a),
    .pos_pixel      (pos_pixel_a),
    .start_toggle   (start_toggle_a),
    .start_slot     (start_slot_a),
    .received       (received_a),
    .rx_running     (rx_running_a),
    .pos_req_toggle (pos_req_toggle_a),
    .read_count_gray(count_a ^ (count_a >> 1)),
    .loaded         (loaded_a),
    .active         (active_a),
    .pos_ack_toggle (pos_req_toggle_a),
    .pos_line_pix   (12'd700),
    .pos_pixel_pix  (12'd1234)
  );

  seq_tracker #(.P(P_B)) u_track_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .q_valid        (q_valid_b),
    .q_seq          (q_seq_b),
    .q_frame_start  (q_fs_b),
    .q_accept       (q_accept_b),
    .mark_valid     (mark_valid_b),
    .mark_seq       (mark_seq_b),
    .hdr_valid      (hdr_valid),
    .hdr_first      (hdr_first_b),
    .hdr_count      (hdr_count_b),
    .burst_done     (burst_done),
    .pending        (pending_b),
    .base           (base_b),
    .state          (state_b),
    .req_valid      (req_valid_b),
    .req_slot       (req_slot_b),
    .pos_req        (pos_req),
    .pos_line       (pos_line_b),
    .pos_pixel      (pos_pixel_b),
    .start_toggle   (start_toggle_b),
    .start_slot     (start_slot_b),
    .received       (received_b),
    .rx_running     (rx_running_b),
    .pos_req_toggle (pos_req_toggle_b),
    .read_count_gray(count_b ^ (count_b >> 1)),
    .loaded         (loaded_b),
    .active         (active_b),
    .pos_ack_toggle (pos_req_toggle_b),
    .pos_line_pix   (12'd300),
    .pos_pixel_pix  (12'd45)
  );

  logic       dec_valid = 0;
  logic       dec_last = 0;
  logic       dec_bad = 0;
  logic [2:0] dec_fixed = 0;

  uplink_scheduler u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .sf_cycle      (sf_cycle),
    .sf_locked     (sf_locked),
    .sf_burst_start(sf_burst_start),
    .pending_a     (pending_a),
    .base_a        (base_a),
    .state_a       (state_a),
    .pending_b     (pending_b),
    .base_b        (base_b),
    .state_b       (state_b),
    .pos_line_a    (pos_line_a),
    .pos_pixel_a   (pos_pixel_a),
    .pos_line_b    (pos_line_b),
    .pos_pixel_b   (pos_pixel_b),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_bad       (dec_bad),
    .dec_fixed     (dec_fixed),
    .req_valid_a   (req_valid_a),
    .req_slot_a    (req_slot_a),
    .req_valid_b   (req_valid_b),
    .req_slot_b    (req_slot_b),
    .pos_req       (pos_req),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_valid  (phy_tx_valid),
    .ev_req_a      (ev_req_a),
    .ev_req_b      (ev_req_b)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      $display("FAIL %0t: %s", $time, what);
      errors++;
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_cycle(input int target);
    while (sf_cycle != 11'(target)) @(negedge clk);
  endtask

  // one query of stream A, answer sampled before the edge
  task automatic query_a(input logic [15:0] seq, input logic frame_start, output logic accept);
    q_valid_a = 1;
    q_seq_a = seq;
    q_fs_a = frame_start;
    #1;
    accept = q_accept_a;
    step();
    q_valid_a = 0;
    q_fs_a = 0;
  endtask

  task automatic query_b(input logic [15:0] seq, input logic frame_start, output logic accept);
    q_valid_b = 1;
    q_seq_b = seq;
    q_fs_b = frame_start;
    #1;
    accept = q_accept_b;
    step();
    q_valid_b = 0;
    q_fs_b = 0;
  endtask

  task automatic mark_a(input logic [15:0] seq);
    mark_valid_a = 1;
    mark_seq_a = seq;
    step();
    mark_valid_a = 0;
  endtask

  task automatic mark_b(input logic [15:0] seq);
    mark_valid_b = 1;
    mark_seq_b = seq;
    step();
    mark_valid_b = 0;
  endtask

  // container accepted and marked, as the parser does
  task automatic file_a(input logic [15:0] seq, input bit expect_accept);
    logic accept;
    query_a(seq, 1'b0, accept);
    check(accept == expect_accept, $sformatf("A %0d accept %0d", seq, accept));
    if (accept) begin
      step(3);
      mark_a(seq);
    end
  endtask

  task automatic file_b(input logic [15:0] seq, input bit expect_accept);
    logic accept;
    query_b(seq, 1'b0, accept);
    check(accept == expect_accept, $sformatf("B %0d accept %0d", seq, accept));
    if (accept) begin
      step(3);
      mark_b(seq);
    end
  endtask

  function automatic logic [5:0] slot(input logic [15:0] seq);
    return seq[5:0];
  endfunction

  // uplink window capture
  logic [15:0] window_words [42];
  int          window_count;

  always @(posedge clk) begin
    if (phy_tx_valid) begin
      if (sf_cycle == 11'd1990) begin
        window_count = 0;
      end
      if (window_count < 42) begin
        window_words[window_count] = phy_tx_data;
      end
      window_count++;
    end
  end

  // sf_cycle at the port for each word, checked against the window position
  always @(posedge clk) begin
    if (phy_tx_valid) begin
      if (!(sf_cycle >= 11'd1990 && sf_cycle <= 11'd2031)) begin
        $display("FAIL %0t: phy_tx_valid at cycle %0d", $time, sf_cycle);
        errors++;
      end
    end
  end

  task automatic burst_end(input logic [15:0] first_a, input logic [7:0] n_a,
                           input logic [15:0] first_b, input logic [7:0] n_b);
    hdr_first_a = first_a;
    hdr_count_a = n_a;
    hdr_first_b = first_b;
    hdr_count_b = n_b;
    hdr_valid = 1;
    step();
    hdr_valid = 0;
    step(8);
    burst_done = 1;
    step();
    burst_done = 0;
  endtask

  // requests of the last window, in order
  logic [15:0] requests [$];

  task automatic collect_window();
    int index;
    wait_cycle(2040);
    requests.delete();
    check(window_count == 42, $sformatf("window of %0d words", window_count));
    check(window_words[0] == UPLINK_HEADER, "uplink header");
    index = 1;
    while (index < 42 && window_words[index][15:14] == 2'b01) begin
      requests.push_back(window_words[index]);
      index++;
    end
    check(index - 1 <= 33, "at most 33 requests");
    for (int status = 0; status < 8; status++) begin
      check(index + status < 42 && window_words[index + status][15:14] == 2'b10,
            $sformatf("status word %0d", status));
    end
    for (int rest = index + 8; rest < 42; rest++) begin
      check(window_words[rest] == 16'd0, "fill word");
    end
    for (int first = 0; first < requests.size(); first++) begin
      for (int second = first + 1; second < requests.size(); second++) begin
        check(requests[first] != requests[second],
              $sformatf("request word %h repeated", requests[first]));
      end
    end
  endtask

  function automatic logic [15:0] request_word(input bit stream, input logic [15:0] seq);
    return {2'b01, stream, seq[12:0]};
  endfunction

  // the skips follow a base step inside the pick phase at least once
  bit base_step_seen = 0;

  always @(posedge clk) begin
    if (u_sched.u_pick_a.open && u_sched.u_pick_a.base_step) begin
      base_step_seen = 1;
    end
  end

  logic accept;
  logic [15:0] start_a;
  logic [15:0] start_b;
  int          first_request_cycle;

  always @(posedge clk) begin
    if (phy_tx_valid && phy_tx_data[15:14] == 2'b01 && first_request_cycle < 0) begin
      first_request_cycle = sf_cycle;
    end
  end

  initial begin
    first_request_cycle = -1;
    step(4);
    rst_n = 1;
    step(2);
    check(state_a == STREAM_DOWN, "A down after reset");

    // start: waiting accepts only a frame start
    active_a = 1;
    active_b = 1;
    step(5);
    check(state_a == STREAM_WAITING, "A waiting");
    start_a = 16'd65500;
    start_b = 16'd1000;
    query_a(start_a, 1'b0, accept);
    check(!accept, "waiting refuses a container without frame start");
    query_a(start_a, 1'b1, accept);
    check(accept, "waiting accepts the frame start");
    query_b(start_b, 1'b1, accept);
    check(accept, "B start");
    step();
    check(state_a == STREAM_RUNNING && base_a == start_a, "A running from S");
    check(start_slot_a == slot(start_a) && start_toggle_a, "start slot and toggle");

    // duplicate of S in the cycle of its mark is refused (busy slot)
    step(2);
    q_valid_a = 1;
    q_seq_a = start_a;
    mark_valid_a = 1;
    mark_seq_a = start_a;
    #1;
    check(!q_accept_a, "duplicate in the cycle of the first one's mark refused");
    step();
    q_valid_a = 0;
    mark_valid_a = 0;
    check(received_a[slot(start_a)], "S received");
    mark_b(start_b);

    // S + 1 accepted before loaded; its CRC fails
    query_a(start_a + 16'd1, 1'b0, accept);
    check(accept, "S+1 accepted before loaded");
    file_b(start_b + 16'd1, 1'b1);

    // a failed container one above the base is pending before the load
    burst_end(start_a, 8'd2, start_b, 8'd2);
    step(3);
    check(pending_a[slot(start_a + 16'd1)], "S+1 pending before loaded");

    // duplicate before the mark, then a failed CRC holds the slot for a while
    query_a(start_a + 16'd3, 1'b0, accept);
    check(accept, "S+3 accepted");
    query_a(start_a + 16'd3, 1'b0, accept);
    check(!accept, "second S+3 before its mark refused");
    step(P_A + 32);
    query_a(start_a + 16'd3, 1'b0, accept);
    check(accept, "retransmission after a failed CRC accepted");
    step(3);
    mark_a(start_a + 16'd3);
    query_a(start_a + 16'd3, 1'b0, accept);
    check(!accept, "second container of a received slot refused");

    // engine loads S; from now the lower bound is 2
    loaded_a = 1;
    loaded_b = 1;
    step(4);
    query_a(start_a + 16'd1, 1'b0, accept);
    check(!accept, "S+1 refused once loaded");
    file_a(start_a + 16'd2, 1'b1);

    // retry landing in the slot being read is refused
    count_a = 8'd1;
    step(5);
    check(base_a == start_a + 16'd1, "base follows the count");
    check(!received_a[slot(start_a)], "passed slot cleared");
    query_a(start_a + 16'd1, 1'b0, accept);
    check(!accept, "retry into the slot being read refused");
    query_a(start_a + 16'd2, 1'b0, accept);
    check(!accept, "received slot refused");
    query_a(base_a + 16'd64, 1'b0, accept);
    check(!accept, "r + W refused");
    query_a(base_a + 16'd63, 1'b0, accept);
    check(accept, "r + W - 1 accepted");
    step(3);
    mark_a(start_a + 16'd64);

    // arrival in the cycle of a clear of another slot is kept
    count_a = 8'd2;
    while (u_track_a.advance == 8'd0) step();
    mark_valid_a = 1;
    mark_seq_a = start_a + 16'd10;
    step();
    mark_valid_a = 0;
    check(received_a[slot(start_a + 16'd10)], "mark kept in the cycle of a clear");
    check(received_a[slot(start_a + 16'd64)], "r + W - 1 received");
    check(base_a == start_a + 16'd2, "base two");

    // arrival on the slot that the base passes in the same cycle is dropped
    count_a = 8'd3;
    while (u_track_a.advance == 8'd0) step();
    mark_valid_a = 1;
    mark_seq_a = start_a + 16'd2;
    step();
    mark_valid_a = 0;
    check(!received_a[slot(start_a + 16'd2)], "base passing wins over an arrival");

    // burst A: base r = S + 3; h = S + 20, received S+3, S+10, S+64
    // B: base 1000; S, S+1 received; h = 1000 + 8
    wait_cycle(1900);
    burst_end(start_a + 16'd15, 8'd5, start_b + 16'd4, 8'd4);
    step(20);
    for (int index = 0; index < 64; index++) begin
      logic [15:0] seq;
      logic expect_pending;
      seq = base_a + 16'(index);
      expect_pending = index >= 2 && seq != start_a + 16'd10 && index < 17;
      check(pending_a[slot(seq)] == expect_pending, $sformatf("A pending %0d", index));
      seq = base_b + 16'(index);
      expect_pending = index >= 2 && index < 8;
      check(pending_b[slot(seq)] == expect_pending, $sformatf("B pending %0d", index));
    end

    // window: A S+5..S+19 less S+10 (14 slots), B 1002..1007 (6 slots), alternating
    collect_window();
    check(first_request_cycle == 1991, $sformatf("first request at %0d", first_request_cycle));
    check(requests.size() == 20, $sformatf("%0d requests", requests.size()));
    begin
      logic [15:0] expected [$];
      int a_next;
      int b_next;
      a_next = 5;
      b_next = 2;
      for (int index = 0; index < 12; index++) begin
        if (index % 2 == 0) begin
          if (a_next == 10) a_next++;
          expected.push_back(request_word(1'b0, start_a + 16'(a_next)));
          a_next++;
        end else begin
          expected.push_back(request_word(1'b1, start_b + 16'(b_next)));
          b_next++;
        end
      end
      while (a_next < 20) begin
        if (a_next != 10) expected.push_back(request_word(1'b0, start_a + 16'(a_next)));
        a_next++;
      end
      for (int index = 0; index < 20; index++) begin
        check(index < requests.size() && requests[index] == expected[index],
              $sformatf("request %0d %h expected %h", index, requests[index], expected[index]));
      end
    end
    check(window_words[21] == {2'b10, 2'd2, base_a[11:0]}, "S0");
    check(window_words[22] == {2'b10, 2'b00, 12'd700}, "S1");
    check(window_words[23] == {2'b10, 2'b00, 12'd1234}, "S2");
    check(window_words[24] == {2'b10, 2'd2, base_b[11:0]}, "S3");
    check(window_words[25] == {2'b10, 2'b00, 12'd300}, "S4");
    check(window_words[26] == {2'b10, 2'b00, 12'd45}, "S5");
    check(u_track_a.request_count[slot(start_a + 16'd5)] == 2'd1, "count raised once");

    // second window: every missing slot requested again, then never
    wait_cycle(1980);
    collect_window();
    check(requests.size() == 20, $sformatf("second window %0d requests", requests.size()));
    wait_cycle(1980);
    collect_window();
    check(requests.size() == 0, $sformatf("third window %0d requests", requests.size()));

    // a single pending A slot while B fills the pick cycles: requested once
    // (the repeat that the skip of two picks alone lets through)
    count_b = 8'd40;
    step(10);
    burst_end(base_a + 16'd17, 8'd1, base_b + 16'd20, 8'd20);
    collect_window();
    begin
      int a_words;
      a_words = 0;
      foreach (requests[index]) begin
        if (requests[index][13] == 1'b0) a_words++;
      end
      check(a_words == 1, $sformatf("single A slot requested %0d times", a_words));
      check(requests.size() == 33, $sformatf("%0d requests with B filling", requests.size()));
    end

    // base moves during the picks: no repeat, oldest first
    burst_end(base_a + 16'd50, 8'd10, base_b + 16'd45, 8'd5);
    wait_cycle(1992);
    count_a = count_a + 8'd1;
    collect_window();
    check(requests.size() == 33, $sformatf("%0d requests while the base moves", requests.size()));
    for (int stream = 0; stream < 2; stream++) begin
      logic [12:0] previous;
      bit          seen;
      seen = 0;
      foreach (requests[index]) begin
        if (requests[index][13] == stream[0]) begin
          if (seen) begin
            check(requests[index][12:0] - previous < 13'd4096, "oldest first while the base moves");
          end
          previous = requests[index][12:0];
          seen = 1;
        end
      end
    end

    check(base_step_seen, "base step during the picks exercised");

    // down clears the tracker
    active_a = 0;
    step(5);
    check(state_a == STREAM_DOWN && received_a == 64'd0 && pending_a == 64'd0, "down clears");
    active_a = 1;
    step(5);
    check(state_a == STREAM_WAITING, "waiting again");

    // h behind r after the display passes it: nothing pending
    count_b = count_b + 8'd100;
    step(30);
    check(pending_b == 64'd0, "no pending once the base passes h");
    burst_end(base_b + 16'd4, 8'd2, base_b + 16'd4, 8'd2);
    step(5);
    check(pending_b == ((64'd1 << slot(base_b + 16'd2)) | (64'd1 << slot(base_b + 16'd3))
                        | (64'd1 << slot(base_b + 16'd4)) | (64'd1 << slot(base_b + 16'd5))),
          "h raised from behind r");

    // restart inside a burst: header while down, then header before the down
    active_a = 0;
    step(5);
    hdr_first_a = 16'd3000;
    hdr_count_a = 8'd12;
    hdr_valid = 1;
    step();
    hdr_valid = 0;
    active_a = 1;
    step(5);
    check(state_a == STREAM_WAITING, "A waiting after the down");
    query_a(16'd3003, 1'b1, accept);
    check(accept && state_a == STREAM_RUNNING, "A started from a frame start after the header");
    step(3);
    burst_done = 1;
    step();
    burst_done = 0;
    step();
    check(u_track_a.expected_q == 16'd3012,
          $sformatf("h %0d after a header taken while down, expected 3012", u_track_a.expected_q));

    hdr_first_a = 16'd3010;
    hdr_count_a = 8'd20;
    hdr_valid = 1;
    step();
    hdr_valid = 0;
    active_a = 0;
    step(5);
    check(state_a == STREAM_DOWN, "A down inside the burst");
    active_a = 1;
    step(5);
    query_a(16'd3016, 1'b1, accept);
    check(accept && state_a == STREAM_RUNNING, "A started again inside the burst");
    step(3);
    burst_done = 1;
    step();
    burst_done = 0;
    step();
    check(u_track_a.expected_q == 16'd3030,
          $sformatf("h %0d after a header seen before the down, expected 3030", u_track_a.expected_q));
    burst_done = 1;
    step();
    burst_done = 0;
    step();
    check(u_track_a.hdr_seen_q == 1'b0, "header dropped at burst done");

    if (errors == 0) begin
      $display("PASS tb_tracker (%0d checks)", checks);
    end else begin
      $display("FAIL tb_tracker: %0d errors", errors);
    end
    $finish;
  end

endmodule
