// Unit testbench of the RS(240,232) decoder: encoder, error injection and checks
`timescale 1ns/1ps
module tb_rs_decoder;

  localparam int LATENCY = 84;
  localparam int CODEWORDS_PER_BURST = 31;
  localparam int MIN_GAP = 186;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_first;
  logic        in_last;
  logic [4:0]  in_number;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_last;
  logic [4:0]  out_number;
  logic        out_bad;
  logic [2:0]  out_fixed;

  rs_decoder u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_number(in_number),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_number(out_number),
    .out_bad(out_bad),
    .out_fixed(out_fixed)
  );

  initial clk = 1'b0;
  always #4.1665 clk = ~clk;

  // field arithmetic, independent of the RTL package
  int exp_table [510];
  int log_table [256];
  int generator [9];

  function automatic int mul(int a, int b);
    if (a == 0 || b == 0) return 0;
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  task automatic build_field();
    int x;
    x = 1;
    for (int i = 0; i < 255; i++) begin
      exp_table[i] = x;
      exp_table[i + 255] = x;
      log_table[x] = i;
      x = x << 1;
      if (x & 256) x = x ^ 'h11D;
    end
    for (int i = 0; i < 9; i++) generator[i] = 0;
    generator[0] = 1;
    for (int r = 0; r < 8; r++) begin
      for (int i = 8; i > 0; i--) generator[i] = generator[i - 1] ^ mul(generator[i], exp_table[r]);
      generator[0] = mul(generator[0], exp_table[r]);
    end
  endtask

  // systematic encoder, symbol 0 is the coefficient of x^239
  task automatic encode(inout logic [7:0] symbols [240]);
    int remainder [8];
    int feedback;
    for (int i = 0; i < 8; i++) remainder[i] = 0;
    for (int s = 0; s < 232; s++) begin
      feedback = symbols[s] ^ remainder[7];
      for (int i = 7; i > 0; i--) remainder[i] = remainder[i - 1] ^ mul(feedback, generator[i]);
      remainder[0] = mul(feedback, generator[0]);
    end
    for (int i = 0; i < 8; i++) symbols[232 + i] = 8'(remainder[7 - i]);
  endtask

  function automatic int syndrome_zero(logic [7:0] symbols [240]);
    int s;
    for (int i = 0; i < 8; i++) begin
      s = 0;
      for (int k = 0; k < 240; k++) s = mul(s, exp_table[i]) ^ symbols[k];
      if (s != 0) return 0;
    end
    return 1;
  endfunction

  // expected codewords
  typedef struct {
    logic [31:0] clean [58];
    logic [31:0] received [58];
    int          errors;
    int          number;
    longint      first_cycle;
  } codeword_t;

  codeword_t expected [$];
  longint first_cycles [$];
  longint cycle;
  int failures;
  int words_checked;
  int decoded_count [9];
  int bad_count [9];
  int miscorrect_count [9];
  int codewords_sent;
  int codewords_done;
  int bursts;
  int latency_seen;

  always_ff @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    failures++;
    if (failures < 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // one codeword with a chosen error pattern
  task automatic send_codeword(int number, int errors, int mode);
    logic [7:0] symbols [240];
    logic [7:0] received [240];
    bit used [240];
    codeword_t entry;
    int position;
    for (int s = 0; s < 232; s++) symbols[s] = 8'($urandom);
    encode(symbols);
    if (!syndrome_zero(symbols)) fail("encoder produced a non-codeword");
    received = symbols;
    for (int s = 0; s < 240; s++) used[s] = 0;
    for (int e = 0; e < errors; e++) begin
      do begin
        case (mode)
          1: position = 232 + ($urandom % 8);
          2: position = (e == 0) ? 0 : (e == 1) ? 239 : (e == 2) ? 231 : (e == 3) ? 232 : $urandom % 240;
          default: position = $urandom % 240;
        endcase
      end while (used[position]);
      used[position] = 1;
      received[position] = received[position] ^ 8'(1 + ($urandom % 255));
    end
    for (int w = 0; w < 58; w++) begin
      entry.clean[w] = {symbols[4 * w], symbols[4 * w + 1], symbols[4 * w + 2], symbols[4 * w + 3]};
      entry.received[w] = {received[4 * w], received[4 * w + 1], received[4 * w + 2], received[4 * w + 3]};
    end
    entry.errors = errors;
    entry.number = number;
    for (int w = 0; w < 60; w++) begin
      @(negedge clk);
      if (w == 0) expected.push_back(entry);
      in_valid <= 1'b1;
      in_data <= {received[4 * w], received[4 * w + 1], received[4 * w + 2], received[4 * w + 3]};
      in_first <= (w == 0);
      in_last <= (w == 59);
      in_number <= 5'(number);
    end
    codewords_sent++;
  endtask

  // stimulus
  int gap;
  int errors;
  int mode;
  int choice;
  initial begin
    build_field();
    if (!$value$plusargs("bursts=%d", bursts)) bursts = 30;
    if (!$value$plusargs("scan_en=%b", scan_en)) scan_en = 1'b0;
    cycle = 0;
    failures = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_number = '0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (10) @(negedge clk);
    for (int b = 0; b < bursts; b++) begin
      for (int n = 0; n < CODEWORDS_PER_BURST; n++) begin
        choice = $urandom % 100;
        mode = 0;
        if (choice < 10) errors = 0;
        else if (choice < 65) errors = 1 + ($urandom % 4);
        else if (choice < 70) begin
          errors = 1 + ($urandom % 4);
          mode = 1 + ($urandom % 2);
        end
        else errors = 5 + ($urandom % 4);
        send_codeword(n, errors, mode);
      end
      @(negedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      gap = (b == 0) ? MIN_GAP : MIN_GAP + ($urandom % 60);
      repeat (gap - 1) @(negedge clk);
    end
    repeat (200) @(posedge clk);
    $display("scan_en %b", scan_en);
    $display("codewords sent %0d, checked %0d, words checked %0d, latency %0d", codewords_sent, codewords_done, words_checked, latency_seen);
    for (int e = 0; e < 9; e++) begin
      $display("errors %0d: decoded %0d, flagged bad %0d, miscorrected %0d", e, decoded_count[e], bad_count[e], miscorrect_count[e]);
    end
    if (codewords_done != codewords_sent) fail("not every codeword came out");
    if (expected.size() != 0) fail("codewords left in the queue");
    for (int e = 5; e < 9; e++) begin
      if (bad_count[e] * 2 < decoded_count[e]) fail($sformatf("too few uncorrectable flags for %0d errors", e));
    end
    if (failures != 0) $fatal(1, "TEST FAILED with %0d failures", failures);
    $display("TEST PASSED");
    $finish;
  end

  // Inputs change on the falling edge and both ports are sampled just after the
  // rising edge, where the input seen was sampled one cycle before the output.

  // output checks
  int word_index;
  codeword_t current;
  int corrected_symbols;
  bit in_codeword;
  initial begin
    word_index = 0;
    in_codeword = 0;
    latency_seen = -1;
    forever begin
      @(posedge clk);
      #1;
      if (in_valid && in_first) first_cycles.push_back(cycle - 1);
      if (rst_n && in_codeword && !out_valid) fail("output words not consecutive");
      if (rst_n && out_valid) begin
        if (!in_codeword) begin
          if (expected.size() == 0) begin
            fail("unexpected output word");
            continue;
          end
          current = expected.pop_front();
          current.first_cycle = first_cycles.pop_front();
          word_index = 0;
          in_codeword = 1;
          corrected_symbols = 0;
        end
        if (cycle - (current.first_cycle + word_index) != LATENCY) begin
          fail($sformatf("latency %0d instead of %0d", cycle - (current.first_cycle + word_index), LATENCY));
        end
        latency_seen = int'(cycle - (current.first_cycle + word_index));
        if (out_first != (word_index == 0)) fail("out_first wrong");
        if (out_last != (word_index == 57)) fail("out_last wrong");
        if (out_number != 5'(current.number)) fail("out_number wrong");
        if (current.errors <= 4) begin
          if (out_data != current.clean[word_index]) begin
            fail($sformatf("codeword %0d word %0d errors %0d: %h expected %h", current.number, word_index, current.errors, out_data, current.clean[word_index]));
          end
        end
        for (int b = 0; b < 4; b++) begin
          if (out_data[31 - 8 * b -: 8] != current.received[word_index][31 - 8 * b -: 8]) corrected_symbols++;
        end
        words_checked++;
        if (word_index == 57) begin
          in_codeword = 0;
          codewords_done++;
          decoded_count[current.errors]++;
          if (current.errors <= 4) begin
            if (out_bad) fail($sformatf("codeword %0d with %0d errors flagged bad", current.number, current.errors));
            if (out_fixed != 3'(current.errors)) fail($sformatf("out_fixed %0d for %0d errors", out_fixed, current.errors));
          end else if (out_bad) begin
            bad_count[current.errors]++;
            if (out_fixed != 0) fail("out_fixed not zero on a bad codeword");
            if (corrected_symbols != 0) fail("bad codeword not passed uncorrected");
          end else begin
            miscorrect_count[current.errors]++;
            if (out_fixed > 4 || out_fixed == 0) fail("out_fixed out of range on a miscorrection");
            if (corrected_symbols > int'(out_fixed)) fail("more symbols changed than reported");
          end
        end else if (out_bad || out_fixed != 0) begin
          fail("out_bad or out_fixed set away from out_last");
        end
        word_index++;
      end
    end
  end

  // watchdog
  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
