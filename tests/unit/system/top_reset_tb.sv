// top-level reset release and register access check
`timescale 1ns / 1ps

module top_reset_tb;

  logic clk_rx = 1'b0;
  logic clk_pix_a = 1'b0;
  logic clk_pix_b = 1'b0;
  logic pclk = 1'b0;
  logic clk_ref = 1'b0;
  bit   run_rx = 1'b1;
  bit   run_pixa = 1'b1;
  bit   run_pixb = 1'b1;

  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        phy_lock = 1'b1;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        irq;
  logic [15:0] phy_tx_data;
  logic        phy_tx_valid;
  logic [23:0] pa_rgb;
  logic [23:0] pb_rgb;
  logic        pa_hsync;
  logic        pa_vsync;
  logic        pa_de;
  logic        pb_hsync;
  logic        pb_vsync;
  logic        pb_de;
  logic [7:0]  scan_out;

  int errors = 0;

  initial forever begin
    #4.1665;
    clk_rx = run_rx ? ~clk_rx : 1'b0;
  end
  initial forever begin
    #5.0505;
    clk_pix_a = run_pixa ? ~clk_pix_a : 1'b0;
  end
  initial forever begin
    #11.111;
    clk_pix_b = run_pixb ? ~clk_pix_b : 1'b0;
  end
  initial forever begin
    #10.0;
    pclk = ~pclk;
  end
  initial forever begin
    #20.0;
    clk_ref = ~clk_ref;
  end

  rosarno_drx dut (
    .clk_rx(clk_rx),
    .phy_rx_data(32'd0),
    .phy_rx_valid(1'b0),
    .phy_lock(phy_lock),
    .phy_tx_data(phy_tx_data),
    .phy_tx_valid(phy_tx_valid),
    .clk_pix_a(clk_pix_a),
    .pa_rgb(pa_rgb),
    .pa_hsync(pa_hsync),
    .pa_vsync(pa_vsync),
    .pa_de(pa_de),
    .clk_pix_b(clk_pix_b),
    .pb_rgb(pb_rgb),
    .pb_hsync(pb_hsync),
    .pb_vsync(pb_vsync),
    .pb_de(pb_de),
    .pclk(pclk),
    .presetn(presetn),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .clk_ref(clk_ref),
    .rst_n(rst_n),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  task automatic fail(input string what);
    $display("FAIL %0t: %s", $time, what);
    errors++;
  endtask

  // wait states of each register's reads
  function automatic int read_waits(input logic [11:0] addr);
    if (addr == 12'h008 || addr == 12'h00C) return 2;
    if (addr == 12'h014 || (addr >= 12'h040 && addr <= 12'h064)) return 3;
    return 0;
  endfunction

  task automatic apb_read_word(input logic [11:0] addr, output logic [31:0] data, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = addr;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (apb_ready !== 1'b1 && waits < 8) begin
      waits++;
      @(negedge pclk);
    end
    if (apb_ready !== 1'b1) fail("read not ready");
    else if (waits != read_waits(addr))
      fail($sformatf("read of %03h took %0d wait states, expected %0d", addr, waits, read_waits(addr)));
    data = apb_rdata;
    error = apb_slverr;
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  function automatic logic domain_reset_n(input int domain);
    case (domain)
      0: return &dut.rst_rx_region_n;
      1: return dut.rst_pixa_n;
      default: return dut.rst_pixb_n;
    endcase
  endfunction

  function automatic logic domain_clock(input int domain);
    case (domain)
      0: return clk_rx;
      1: return clk_pix_a;
      default: return clk_pix_b;
    endcase
  endfunction

  // edges of the domain clock from its first edge to the released reset
  task automatic restart_latency(input int domain, input real offset_ns, output int edges);
    logic previous;
    case (domain)
      0: run_rx = 1'b0;
      1: run_pixa = 1'b0;
      default: run_pixb = 1'b0;
    endcase
    #400;
    if (domain_reset_n(domain) !== 1'b0) fail($sformatf("domain %0d not in reset after its clock stopped", domain));
    #(offset_ns);
    case (domain)
      0: run_rx = 1'b1;
      1: run_pixa = 1'b1;
      default: run_pixb = 1'b1;
    endcase
    edges = 0;
    previous = domain_clock(domain);
    while (edges < 200) begin
      #0.1;
      if (domain_clock(domain) && !previous) begin
        edges++;
        #0.5;
        if (domain_reset_n(domain) === 1'b1) break;
      end
      previous = domain_clock(domain);
    end
  endtask

  logic [31:0] data;
  logic error;
  int latency;
  int worst[3];

  initial begin
    #200;
    rst_n = 1'b1;
    presetn = 1'b1;
    #1000;
    if (dut.rst_rx_region_n !== 8'hFF) fail("rx regions not released");
    if (dut.rst_pixa_n !== 1'b1 || dut.rst_pixb_n !== 1'b1) fail("pixel domains not released");
    apb_read_word(12'h000, data, error);
    if (data !== 32'h5244_5803 || error !== 1'b0) fail($sformatf("ID read 0x%08h", data));
    apb_read_word(12'h008, data, error);
    if (data !== 32'h0000_00F8) fail($sformatf("STATUS read 0x%08h", data));
    apb_read_word(12'h020, data, error);
    if (data !== {4'd0, 12'd2200, 4'd0, 12'd1920}) fail($sformatf("A_HTIMING read 0x%08h", data));
    if (scan_out !== 8'd0) fail("scan_out not tied low");

    for (int domain = 0; domain < 3; domain++) begin
      worst[domain] = 0;
      for (int trial = 0; trial < 16; trial++) begin
        restart_latency(domain, 2.3 * trial, latency);
        if (latency > worst[domain]) worst[domain] = latency;
        if (latency > 32) fail($sformatf("domain %0d released after %0d cycles", domain, latency));
        #300;
      end
    end
    $display("top release latency in own cycles: rx %0d, pixa %0d, pixb %0d", worst[0], worst[1], worst[2]);

    phy_lock = 1'b0;
    #300;
    apb_read_word(12'h040, data, error);
    if (error !== 1'b1 || data !== 32'd0) fail("no slverr on RX_CORRECTED with phy_lock low");
    if (phy_tx_valid !== 1'b0) fail("phy_tx_valid high with rx in reset");
    phy_lock = 1'b1;
    #600;
    if (dut.rst_rx_region_n !== 8'hFF) fail("rx not released after phy_lock");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
