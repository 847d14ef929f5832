// Scan shift of the rosarno_drx netlist through all eight chains
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int MaxCycles = 4096;
  localparam realtime Half = 20ns;
  localparam realtime Strobe = 35ns;

  logic tick = 0;
  logic [4:0] running = '1;
  wire clk_rx, clk_pix_a, clk_pix_b, pclk, clk_ref;
  logic rst_n = 0, presetn = 0;
  logic test_mode = 1, scan_en = 1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  rosarno_drx dut (
    .clk_rx(clk_rx), .phy_rx_data(32'h0), .phy_rx_valid(1'b0), .phy_lock(1'b0),
    .phy_tx_data(), .phy_tx_valid(),
    .clk_pix_a(clk_pix_a), .pa_rgb(), .pa_hsync(), .pa_vsync(), .pa_de(),
    .clk_pix_b(clk_pix_b), .pb_rgb(), .pb_hsync(), .pb_vsync(), .pb_de(),
    .pclk(pclk), .presetn(presetn), .apb_addr(12'h0), .apb_sel(1'b0), .apb_enable(1'b0),
    .apb_write(1'b0), .apb_wdata(32'h0), .apb_rdata(), .apb_ready(), .apb_slverr(),
    .clk_ref(clk_ref), .rst_n(rst_n), .irq(),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // clocks
  // Every clock port runs at the 25 MHz shift rate and in phase. With
  // +clocks=<bits> (clk_rx first) only the named clocks toggle, so a chain
  // that strays into another domain stops shifting. With +skew=<ns> each
  // domain's clock follows the one before it in chain order by that much, so a
  // crossing without a lockup latch passes its bit on one edge early. clk_rx
  // is delayed as well, because Verilator moved an edge with a zero delay to
  // the next delayed one.
  realtime skew = 0ns;
  logic [4:0] delayed = '0;
  always #Half tick = ~tick;
  for (genvar i = 0; i < 5; i++) begin : g_skew
    always begin
      @(tick);
      #(skew * (5 - i)) delayed[i] = tick;
    end
  end
  assign {clk_rx, clk_pix_a, clk_pix_b, pclk, clk_ref} = (skew > 0ns ? delayed : {5{tick}}) & running;

  logic [Chains-1:0] checked = '1;
  initial begin
    int skew_ns;
    void'($value$plusargs("clocks=%b", running));
    if ($value$plusargs("skew=%d", skew_ns)) skew = skew_ns * 1ns;
    if (skew * 5 >= Half) begin
      $display("scan_shift: skew %0d ns too large for a %0t half period", skew_ns, Half);
      $finish;
    end
    void'($value$plusargs("chains=%h", checked));
  end

  int length [Chains];
  int cycles;
  bit pattern [Chains][MaxCycles];
  bit seen [Chains][MaxCycles];

  // patterns
  // Each chain gets its own 32-bit LFSR seed, so a chain that picked up
  // another chain's data cannot pass.
  initial begin
    logic [31:0] lfsr;
    int longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan_shift: no +length%0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + 256;
    if (cycles > MaxCycles) begin
      $display("scan_shift: chains too long for %0d cycles", MaxCycles);
      $finish;
    end
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      for (int t = 0; t < cycles; t++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][t] = lfsr[0];
      end
    end
  end

  // shift
  // As the tester does, scan_in changes on the falling edge, 20 ns after the
  // rising one, and scan_out is strobed 35 ns after the rising edge.
  initial begin
    repeat (4) @(negedge tick);
    rst_n = 1;
    presetn = 1;
    repeat (2) @(negedge tick);
    for (int t = 0; t < cycles; t++) begin
      @(negedge tick);
      for (int chain = 0; chain < Chains; chain++) scan_in[chain] = pattern[chain][t];
      #(Strobe - Half);
      for (int chain = 0; chain < Chains; chain++) seen[chain][t] = scan_out[chain];
    end
    check();
    $finish;
  end

  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int t = delay; t < cycles; t++)
      if (seen[chain][t] != pattern[chain][t - delay]) count++;
    return count;
  endfunction

  // check
  // The delay is also searched for, to tell a wrong length from a broken chain.
  task automatic check();
    int wrong, measured;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!checked[chain]) continue;
      wrong = mismatches(chain, length[chain]);
      measured = -1;
      for (int delay = 1; delay < cycles - 128; delay++)
        if (mismatches(chain, delay) == 0) begin
          measured = delay;
          break;
        end
      $display("chain %0d expected %0d measured %0d mismatches %0d bits %0d %s", chain, length[chain], measured,
               wrong, cycles - length[chain], wrong == 0 && measured == length[chain] ? "PASS" : "FAIL");
    end
  endtask

endmodule
