// RS(240,232) decoder against vectors with expected results from vectors.py
`timescale 1ns/1ps
module tb_rs_vectors;

  localparam int LATENCY = 84;
  localparam int CODEWORDS_PER_BURST = 31;
  localparam int MIN_GAP = 186;
  localparam int MAX_CODEWORDS = 1024;
  localparam int RECORD_WORDS = 60 + 58 + 1;
  localparam int KINDS = 6;
  localparam string KIND_NAME [KINDS] = '{"correctable", "five errors", "three errors", "low degree",
                                           "long register", "random 5..8"};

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

  logic [31:0] vectors [1 + MAX_CODEWORDS * RECORD_WORDS];
  int          codewords;
  longint      cycle;
  longint      first_cycles [$];
  int          failures;
  int          kind_total [KINDS];
  int          kind_failed [KINDS];
  int          kind_bad [KINDS];

  always_ff @(posedge clk) cycle <= cycle + 1;

  function automatic int record(int codeword, int word);
    return 1 + codeword * RECORD_WORDS + word;
  endfunction

  task automatic fail(string text);
    failures++;
    if (failures < 40) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // stimulus, bursts of 31 codewords
  string path;
  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors file");
    if (!$value$plusargs("scan_en=%b", scan_en)) scan_en = 1'b0;
    $readmemh(path, vectors);
    codewords = vectors[0];
    if (codewords <= 0 || codewords > MAX_CODEWORDS) $fatal(1, "bad vector count %0d", codewords);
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
    for (int c = 0; c < codewords; c++) begin
      for (int w = 0; w < 60; w++) begin
        @(negedge clk);
        in_valid <= 1'b1;
        in_data <= vectors[record(c, w)];
        in_first <= (w == 0);
        in_last <= (w == 59);
        in_number <= 5'(c % CODEWORDS_PER_BURST);
      end
      if (c % CODEWORDS_PER_BURST == CODEWORDS_PER_BURST - 1 || c == codewords - 1) begin
        @(negedge clk);
        in_valid <= 1'b0;
        in_first <= 1'b0;
        in_last <= 1'b0;
        repeat (MIN_GAP - 1) @(negedge clk);
      end
    end
    repeat (200) @(posedge clk);
    $display("scan_en %b, %0d codewords", scan_en, codewords);
    for (int k = 0; k < KINDS; k++) begin
      $display("%s: %0d codewords, %0d uncorrectable, %0d wrong", KIND_NAME[k], kind_total[k], kind_bad[k],
               kind_failed[k]);
    end
    if (first_cycles.size() != 0) fail("not every codeword came out");
    if (failures != 0) $fatal(1, "TEST FAILED with %0d failures", failures);
    $display("TEST PASSED");
    $finish;
  end

  // output checks, sampled just after the rising edge
  int     codeword;
  int     word_index;
  longint first_cycle;
  bit     wrong;
  initial begin
    codeword = 0;
    word_index = 0;
    forever begin
      @(posedge clk);
      #1;
      if (in_valid && in_first) first_cycles.push_back(cycle - 1);
      if (rst_n && out_valid) begin
        logic [31:0] result;
        int kind;
        if (word_index == 0) begin
          if (first_cycles.size() == 0 || codeword >= codewords) begin
            fail("unexpected output word");
            continue;
          end
          first_cycle = first_cycles.pop_front();
          wrong = 0;
        end
        result = vectors[record(codeword, 118)];
        kind = int'(result[15:8]);
        if (cycle - (first_cycle + word_index) != LATENCY) fail("latency");
        if (out_first != (word_index == 0) || out_last != (word_index == 57)) fail("framing");
        if (out_number != 5'(codeword % CODEWORDS_PER_BURST)) fail("out_number wrong");
        if (out_data != vectors[record(codeword, 60 + word_index)]) begin
          wrong = 1;
          fail($sformatf("codeword %0d (%s) word %0d: %h expected %h", codeword, KIND_NAME[kind], word_index,
                         out_data, vectors[record(codeword, 60 + word_index)]));
        end
        if (word_index != 57 && (out_bad || out_fixed != 0)) fail("out_bad or out_fixed set away from out_last");
        if (word_index == 57) begin
          if (out_bad != result[4] || out_fixed != result[2:0]) begin
            wrong = 1;
            fail($sformatf("codeword %0d (%s): out_bad %0d out_fixed %0d, expected %0d and %0d", codeword,
                           KIND_NAME[kind], out_bad, out_fixed, result[4], result[2:0]));
          end
          kind_total[kind]++;
          if (result[4]) kind_bad[kind]++;
          if (wrong) kind_failed[kind]++;
          codeword++;
          word_index = 0;
        end else begin
          word_index++;
        end
      end
    end
  end

  // watchdog
  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
