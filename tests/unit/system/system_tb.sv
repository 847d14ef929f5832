// unit testbench of the register, counter and reset sequencing units
`timescale 1ns / 1ps

module system_tb;

  // clock half periods
  localparam real RX_HALF = 4.1665;
  localparam real PIXA_HALF = 5.0505;
  localparam real PIXB_HALF = 11.111;
  localparam real PCLK_HALF = 10.0;
  localparam real REF_HALF = 20.0;

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_MASK = 12'h010;
  localparam logic [11:0] SNAPSHOT = 12'h014;
  localparam logic [11:0] A_HTIMING = 12'h020;
  localparam logic [11:0] RX_CORRECTED = 12'h040;
  localparam logic [11:0] RX_UNCORR = 12'h044;
  localparam logic [11:0] RX_CRC_ERR = 12'h048;
  localparam logic [11:0] RX_MARKER = 12'h054;
  localparam logic [11:0] PA_BLACK = 12'h058;
  localparam logic [11:0] PA_FRAMES = 12'h05C;
  localparam logic [11:0] PB_BLACK = 12'h060;
  localparam logic [11:0] PB_FRAMES = 12'h064;

  logic clk_rx = 1'b0;
  logic clk_pix_a = 1'b0;
  logic clk_pix_b = 1'b0;
  logic pclk = 1'b0;
  logic clk_ref = 1'b0;
  bit   run_rx = 1'b1;
  bit   run_pixa = 1'b1;
  bit   run_pixb = 1'b1;
  bit   run_pclk = 1'b1;

  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic phy_lock = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        irq;

  logic [5:0]  rx_inc_valid = '0;
  logic [17:0] rx_inc_amount = '0;
  logic [1:0]  pixa_inc_valid = '0;
  logic [5:0]  pixa_inc_amount = '0;
  logic [1:0]  pixb_inc_valid = '0;
  logic [5:0]  pixb_inc_amount = '0;

  int errors = 0;

  // clocks, each stops low
  initial forever begin
    #(RX_HALF);
    clk_rx = run_rx ? ~clk_rx : 1'b0;
  end
  initial forever begin
    #(PIXA_HALF);
    clk_pix_a = run_pixa ? ~clk_pix_a : 1'b0;
  end
  initial forever begin
    #(PIXB_HALF);
    clk_pix_b = run_pixb ? ~clk_pix_b : 1'b0;
  end
  initial forever begin
    #(PCLK_HALF);
    pclk = run_pclk ? ~pclk : 1'b0;
  end
  initial forever begin
    #(REF_HALF);
    clk_ref = ~clk_ref;
  end

  // design under test, wired as in the top
  logic       rst_ref_n;
  logic       rst_apb_n;
  logic       rst_rx_sync_n;
  logic [7:0] rst_rx_region_n;
  logic       rst_pixa_n;
  logic       rst_pixb_n;
  logic       hold_rx_n;
  logic       hold_pixa_n;
  logic       hold_pixb_n;
  logic [2:0] gray_rx;
  logic [2:0] gray_pixa;
  logic [2:0] gray_pixb;
  logic [2:0] gray_pclk;
  logic [7:0] ref_status;
  logic [3:0] irq_status;
  logic [3:0] irq_mask;
  logic       irq_clear_toggle;
  logic [3:0] irq_clear_bits;
  logic       irq_clear_ack;
  logic       snap_req_rx;
  logic       snap_req_pixa;
  logic       snap_req_pixb;
  logic       snap_ack_rx;
  logic       snap_ack_pixa;
  logic       snap_ack_pixb;
  logic [95:0] snap_data_rx;
  logic [31:0] snap_data_pixa;
  logic [31:0] snap_data_pixb;
  logic       cfg_enable_a;
  logic       cfg_enable_b;
  logic [11:0] cfg_a_h_active;
  logic [11:0] cfg_a_h_total;
  logic [11:0] cfg_b_v_sync_end;

  reset_sync u_rst_ref (.clk(clk_ref), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(rst_ref_n));
  reset_sync u_rst_apb (.clk(pclk), .rst_n_in(rst_n & (presetn | test_mode)), .test_mode(test_mode), .rst_n_out(rst_apb_n));
  reset_sync u_rst_rx (.clk(clk_rx), .rst_n_in(rst_n & (hold_rx_n | test_mode)), .test_mode(test_mode), .rst_n_out(rst_rx_sync_n));
  reset_sync u_rst_pixa (.clk(clk_pix_a), .rst_n_in(rst_n & (hold_pixa_n | test_mode)), .test_mode(test_mode), .rst_n_out(rst_pixa_n));
  reset_sync u_rst_pixb (.clk(clk_pix_b), .rst_n_in(rst_n & (hold_pixb_n | test_mode)), .test_mode(test_mode), .rst_n_out(rst_pixb_n));
  reset_pipe #(.N(8)) u_rx_rstpipe (.clk(clk_rx), .rst_n_in(rst_rx_sync_n), .test_mode(test_mode), .rst_n_out(rst_rx_region_n));

  clock_activity u_act_rx (.clk(clk_rx), .rst_n(rst_n), .test_mode(test_mode), .gray(gray_rx));
  clock_activity u_act_pixa (.clk(clk_pix_a), .rst_n(rst_n), .test_mode(test_mode), .gray(gray_pixa));
  clock_activity u_act_pixb (.clk(clk_pix_b), .rst_n(rst_n), .test_mode(test_mode), .gray(gray_pixb));
  clock_activity u_act_pclk (.clk(pclk), .rst_n(rst_n), .test_mode(test_mode), .gray(gray_pclk));

  ref_monitor u_ref (
    .clk(clk_ref), .rst_n(rst_ref_n),
    .gray_rx(gray_rx), .gray_pixa(gray_pixa), .gray_pixb(gray_pixb), .gray_pclk(gray_pclk),
    .phy_lock(phy_lock),
    .irq_mask(irq_mask), .irq_clear_toggle(irq_clear_toggle), .irq_clear_bits(irq_clear_bits),
    .irq_clear_ack(irq_clear_ack),
    .hold_rx_n(hold_rx_n), .hold_pixa_n(hold_pixa_n), .hold_pixb_n(hold_pixb_n),
    .status(ref_status), .irq_status(irq_status), .irq(irq)
  );

  apb_regs u_apb (
    .pclk(pclk), .rst_n(rst_apb_n), .scan_en(scan_en),
    .apb_addr(apb_addr), .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .cfg_enable_a(cfg_enable_a), .cfg_a_h_active(cfg_a_h_active), .cfg_a_h_total(cfg_a_h_total),
    .cfg_a_h_sync_start(), .cfg_a_h_sync_end(), .cfg_a_v_active(), .cfg_a_v_total(),
    .cfg_a_v_sync_start(), .cfg_a_v_sync_end(),
    .cfg_enable_b(cfg_enable_b), .cfg_b_h_active(), .cfg_b_h_total(),
    .cfg_b_h_sync_start(), .cfg_b_h_sync_end(), .cfg_b_v_active(), .cfg_b_v_total(),
    .cfg_b_v_sync_start(), .cfg_b_v_sync_end(cfg_b_v_sync_end),
    .snap_req_toggle_rx(snap_req_rx), .snap_ack_toggle_rx(snap_ack_rx), .snap_data_rx(snap_data_rx),
    .snap_req_toggle_pixa(snap_req_pixa), .snap_ack_toggle_pixa(snap_ack_pixa), .snap_data_pixa(snap_data_pixa),
    .snap_req_toggle_pixb(snap_req_pixb), .snap_ack_toggle_pixb(snap_ack_pixb), .snap_data_pixb(snap_data_pixb),
    .ref_status(ref_status), .irq_status(irq_status), .irq_mask(irq_mask),
    .irq_clear_toggle(irq_clear_toggle), .irq_clear_bits(irq_clear_bits), .irq_clear_ack(irq_clear_ack)
  );

  counter_bank #(.N(6)) u_cnt_rx (
    .clk(clk_rx), .rst_n(rst_rx_region_n[7]), .scan_en(scan_en),
    .inc_valid(rx_inc_valid), .inc_amount(rx_inc_amount),
    .snap_req_toggle(snap_req_rx), .snap_ack_toggle(snap_ack_rx), .snap_data(snap_data_rx)
  );

  counter_bank #(.N(2)) u_cnt_pixa (
    .clk(clk_pix_a), .rst_n(rst_pixa_n), .scan_en(scan_en),
    .inc_valid(pixa_inc_valid), .inc_amount(pixa_inc_amount),
    .snap_req_toggle(snap_req_pixa), .snap_ack_toggle(snap_ack_pixa), .snap_data(snap_data_pixa)
  );

  counter_bank #(.N(2)) u_cnt_pixb (
    .clk(clk_pix_b), .rst_n(rst_pixb_n), .scan_en(scan_en),
    .inc_valid(pixb_inc_valid), .inc_amount(pixb_inc_amount),
    .snap_req_toggle(snap_req_pixb), .snap_ack_toggle(snap_ack_pixb), .snap_data(snap_data_pixb)
  );

  // checks
  task automatic fail(input string what);
    $display("FAIL %0t: %s", $time, what);
    errors++;
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, want));
    end
  endtask

  // APB transfers
  task automatic apb_write_word(input logic [11:0] addr, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
    apb_addr = addr;
    apb_wdata = data;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    @(negedge pclk);
    if (apb_ready !== 1'b1) fail("write not ready");
    if (apb_slverr !== 1'b0) fail("write error");
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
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

  task automatic check_read(input string what, input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    logic error;
    apb_read_word(addr, data, error);
    expect_equal(what, data, want);
    if (error !== 1'b0) fail({what, ": unexpected slverr"});
  endtask

  task automatic snapshot(input logic [2:0] domains);
    logic [31:0] data;
    logic error;
    int polls;
    apb_write_word(SNAPSHOT, 32'h0);
    polls = 0;
    do begin
      apb_read_word(SNAPSHOT, data, error);
      polls++;
    end while ((data[2:0] & domains) != domains && polls < 50);
    if (polls >= 50) fail($sformatf("snapshot ready stuck at %b", data[2:0]));
  endtask

  // event strobes, one cycle each
  task automatic rx_event(input int index, input int amount);
    @(negedge clk_rx);
    rx_inc_valid[index] = 1'b1;
    rx_inc_amount[3*index +: 3] = 3'(amount);
    @(negedge clk_rx);
    rx_inc_valid[index] = 1'b0;
  endtask

  task automatic pixb_event(input int index);
    @(negedge clk_pix_b);
    pixb_inc_valid[index] = 1'b1;
    pixb_inc_amount[3*index +: 3] = 3'd1;
    @(negedge clk_pix_b);
    pixb_inc_valid[index] = 1'b0;
  endtask

  task automatic ref_cycles(input int count);
    repeat (count) @(posedge clk_ref);
  endtask

  // release latency, counted in edges of the domain's own clock
  function automatic logic domain_reset_n(input int domain);
    case (domain)
      0: return &rst_rx_region_n;
      1: return rst_pixa_n;
      default: return rst_pixb_n;
    endcase
  endfunction

  task automatic stop_and_restart(input int domain, input real offset_ns, output int latency);
    int edges;
    int waited;
    case (domain)
      0: run_rx = 1'b0;
      1: run_pixa = 1'b0;
      default: run_pixb = 1'b0;
    endcase

    // detection
    waited = 0;
    while (domain_reset_n(domain) !== 1'b0 && waited < 400) begin
      #1;
      waited++;
    end
    if (waited >= 400) fail($sformatf("domain %0d: stop not seen within 400 ns", domain));
    if (ref_status[domain] !== 1'b1) begin
      ref_cycles(1);
      if (ref_status[domain] !== 1'b1) fail($sformatf("domain %0d: STATUS reset bit not set", domain));
    end
    if (ref_status[3 + domain] !== 1'b0) fail($sformatf("domain %0d: clock still reported running", domain));
    ref_cycles(6);
    #(offset_ns);

    case (domain)
      0: run_rx = 1'b1;
      1: run_pixa = 1'b1;
      default: run_pixb = 1'b1;
    endcase

    edges = 0;
    while (edges < 200) begin
      case (domain)
        0: @(posedge clk_rx);
        1: @(posedge clk_pix_a);
        default: @(posedge clk_pix_b);
      endcase
      edges++;
      #0.5;
      if (domain_reset_n(domain) === 1'b1) break;
    end
    latency = edges;
  endtask

  // irq clear racing a new event
  task automatic clear_with_event;
    logic [31:0] data;
    logic error;
    fork
      apb_write_word(IRQ_STATUS, 32'h2);
      begin
        @(posedge u_ref.clear_event);
        force u_ref.hold_request[1] = 1'b1;
        @(posedge clk_ref);
        #1;
        release u_ref.hold_request[1];
      end
    join
    ref_cycles(3);
    if (irq_status[1] !== 1'b1) fail("irq event in the clear cycle was lost");
  endtask

  int max_latency[3];
  int latency;
  logic [31:0] data;
  logic error;
  int hold_length;
  int min_hold;

  initial begin
    // reset, asserted after time zero so that every flop sees the edge
    #5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    if (apb_ready !== 1'b0) fail("apb_ready high in reset");
    rst_n = 1'b1;
    #50;
    if (apb_ready !== 1'b0) fail("apb_ready high while presetn low");
    presetn = 1'b1;
    ref_cycles(12);
    if (apb_ready !== 1'b0) fail("apb_ready high outside a transfer");
    if (rst_rx_region_n !== 8'hFF) fail("rx regions still in reset");
    if (rst_pixa_n !== 1'b1 || rst_pixb_n !== 1'b1) fail("pixel domains still in reset");

    // reset values
    check_read("ID", ID, 32'h5244_5803);
    check_read("CTRL", CTRL, 32'h0);
    check_read("STATUS", STATUS, 32'h0000_00F8);
    check_read("IRQ_STATUS", IRQ_STATUS, 32'h0);
    check_read("IRQ_MASK", IRQ_MASK, 32'h0);
    check_read("SNAPSHOT", SNAPSHOT, 32'h0);
    check_read("A_HTIMING", 12'h020, {4'd0, 12'd2200, 4'd0, 12'd1920});
    check_read("A_HSYNC", 12'h024, {4'd0, 12'd2052, 4'd0, 12'd2008});
    check_read("A_VTIMING", 12'h028, {4'd0, 12'd750, 4'd0, 12'd720});
    check_read("A_VSYNC", 12'h02C, {4'd0, 12'd730, 4'd0, 12'd725});
    check_read("B_HTIMING", 12'h030, {4'd0, 12'd1500, 4'd0, 12'd1280});
    check_read("B_HSYNC", 12'h034, {4'd0, 12'd1360, 4'd0, 12'd1328});
    check_read("B_VTIMING", 12'h038, {4'd0, 12'd500, 4'd0, 12'd480});
    check_read("B_VSYNC", 12'h03C, {4'd0, 12'd488, 4'd0, 12'd483});
    check_read("RX_CORRECTED before snapshot", RX_CORRECTED, 32'h0);
    check_read("PB_FRAMES before snapshot", PB_FRAMES, 32'h0);
    check_read("unused", 12'h100, 32'h0);
    check_read("unused", 12'hFFC, 32'h0);

    // read and write
    apb_write_word(CTRL, 32'hFFFF_FFFF);
    check_read("CTRL", CTRL, 32'hF);
    if (cfg_enable_a !== 1'b1 || cfg_enable_b !== 1'b1) fail("enables not driven");
    apb_write_word(CTRL, 32'h2);
    check_read("CTRL", CTRL, 32'h2);
    apb_write_word(A_HTIMING, 32'hF123_F456);
    check_read("A_HTIMING", A_HTIMING, 32'h0123_0456);
    if (cfg_a_h_active !== 12'h456 || cfg_a_h_total !== 12'h123) fail("A timing outputs");
    apb_write_word(12'h03C, 32'h0ABC_0DEF);
    check_read("B_VSYNC", 12'h03C, 32'h0ABC_0DEF);
    if (cfg_b_v_sync_end !== 12'hABC) fail("B v_sync_end output");
    apb_write_word(IRQ_MASK, 32'hFFFF_FFF5);
    check_read("IRQ_MASK", IRQ_MASK, 32'h5);
    apb_write_word(IRQ_MASK, 32'h0);
    apb_write_word(ID, 32'h0);
    check_read("ID after write", ID, 32'h5244_5803);
    apb_write_word(12'h200, 32'h1234_5678);
    check_read("unused after write", 12'h200, 32'h0);

    // snapshot of three events in three consecutive cycles
    @(negedge clk_rx);
    rx_inc_valid[2] = 1'b1;
    rx_inc_amount[8:6] = 3'd1;
    repeat (3) @(negedge clk_rx);
    rx_inc_valid[2] = 1'b0;
    rx_event(0, 4);
    rx_event(0, 3);
    rx_event(5, 1);
    @(negedge clk_pix_a);
    pixa_inc_valid = 2'b11;
    pixa_inc_amount = {3'd1, 3'd1};
    repeat (3) @(negedge clk_pix_a);
    pixa_inc_valid = 2'b00;
    pixb_event(1);
    snapshot(3'b111);
    check_read("RX_CRC_ERR", RX_CRC_ERR, 32'd3);
    check_read("RX_CORRECTED", RX_CORRECTED, 32'd7);
    check_read("RX_UNCORR", RX_UNCORR, 32'd0);
    check_read("RX_MARKER", RX_MARKER, 32'd1);
    check_read("PA_BLACK", PA_BLACK, 32'd3);
    check_read("PA_FRAMES", PA_FRAMES, 32'd3);
    check_read("PB_FRAMES", PB_FRAMES, 32'd1);

    // back-to-back snapshot requests are answered in order
    rx_event(1, 1);
    apb_write_word(SNAPSHOT, 32'h0);
    apb_write_word(SNAPSHOT, 32'h0);
    snapshot(3'b111);
    check_read("RX_UNCORR after repeated requests", RX_UNCORR, 32'd1);
    if (snap_req_rx !== snap_ack_rx) fail("rx handshake left open");

    // counting during a PCLK stop, with the stop interrupt enabled
    apb_write_word(IRQ_MASK, 32'h8);
    run_pclk = 1'b0;
    repeat (5) pixb_event(0);
    rx_event(2, 1);
    ref_cycles(4);
    if (ref_status[6] !== 1'b0) fail("PCLK stop not seen");
    if (irq_status[3] !== 1'b1) fail("PCLK stop event not set");
    ref_cycles(2);
    if (irq !== 1'b1) fail("irq not raised for PCLK stop");
    #(7.3);
    run_pclk = 1'b1;
    latency = 0;
    while (ref_status[6] !== 1'b1 && latency < 100) begin
      @(posedge pclk);
      latency++;
    end
    $display("pclk seen running %0d PCLK cycles after its first edge", latency);
    if (latency > 32) fail("PCLK run not seen within 32 cycles");
    snapshot(3'b111);
    check_read("PB_BLACK after PCLK stop", PB_BLACK, 32'd5);
    check_read("RX_CRC_ERR after PCLK stop", RX_CRC_ERR, 32'd4);

    // interrupt clear and mask
    check_read("IRQ_STATUS after PCLK stop", IRQ_STATUS, 32'h8);
    apb_write_word(IRQ_MASK, 32'h0);
    ref_cycles(4);
    if (irq !== 1'b0) fail("irq high with the bit masked");
    apb_write_word(IRQ_MASK, 32'h8);
    ref_cycles(4);
    if (irq !== 1'b1) fail("irq low with the bit unmasked");
    apb_write_word(IRQ_STATUS, 32'h8);
    ref_cycles(5);
    if (irq_status[3] !== 1'b0) fail("IRQ_STATUS bit 3 not cleared");
    if (irq !== 1'b0) fail("irq high after clear");
    check_read("IRQ_STATUS after clear", IRQ_STATUS, 32'h0);

    // slverr on a counter read while rx is in reset
    apb_write_word(IRQ_MASK, 32'h1);
    phy_lock = 1'b0;
    ref_cycles(5);
    if (rst_rx_region_n !== 8'h00) fail("rx not in reset with phy_lock low");
    apb_read_word(RX_CORRECTED, data, error);
    if (error !== 1'b1) fail("no slverr on RX_CORRECTED with rx in reset");
    expect_equal("RX_CORRECTED in reset", data, 32'h0);
    apb_read_word(RX_MARKER, data, error);
    if (error !== 1'b1) fail("no slverr on RX_MARKER with rx in reset");
    check_read("PA_BLACK with rx in reset", PA_BLACK, 32'd3);
    check_read("STATUS with rx in reset", STATUS, 32'h0000_0079);
    if (irq !== 1'b1) fail("irq not raised for rx reset");
    snapshot(3'b110);
    check_read("SNAPSHOT with rx in reset", SNAPSHOT, 32'h6);
    phy_lock = 1'b1;
    ref_cycles(6);
    if (rst_rx_region_n !== 8'hFF) fail("rx not released after phy_lock");
    snapshot(3'b111);
    check_read("RX_CRC_ERR after rx reset", RX_CRC_ERR, 32'd0);
    apb_write_word(IRQ_STATUS, 32'h1);
    ref_cycles(5);
    check_read("IRQ_STATUS after rx clear", IRQ_STATUS, 32'h0);

    // minimum hold length from a short phy_lock drop
    min_hold = 1000;
    for (int trial = 0; trial < 8; trial++) begin
      @(posedge clk_ref);
      #(3.0 + 5.0 * trial);
      phy_lock = 1'b0;
      #41;
      phy_lock = 1'b1;
      while (hold_rx_n !== 1'b0) begin
        @(posedge clk_ref);
        #1;
      end
      hold_length = 0;
      while (hold_rx_n !== 1'b1) begin
        @(posedge clk_ref);
        #1;
        hold_length++;
      end
      if (hold_length < min_hold) min_hold = hold_length;
      ref_cycles(6);
    end
    $display("shortest rx hold from a 41 ns phy_lock drop: %0d CLK_REF cycles", min_hold);
    if (min_hold < 2) fail("hold shorter than two CLK_REF cycles");

    // stop detection and release latency of every domain clock
    for (int domain = 0; domain < 3; domain++) begin
      max_latency[domain] = 0;
      for (int trial = 0; trial < 24; trial++) begin
        stop_and_restart(domain, 1.7 * trial, latency);
        if (latency > max_latency[domain]) max_latency[domain] = latency;
        if (latency > 32) fail($sformatf("domain %0d released %0d cycles after the first edge", domain, latency));
        ref_cycles(3);
      end
    end
    $display("release latency in own cycles: rx %0d, pixa %0d, pixb %0d", max_latency[0], max_latency[1], max_latency[2]);
    check_read("IRQ_STATUS after stops", IRQ_STATUS, 32'h7);
    apb_write_word(IRQ_STATUS, 32'h1);
    apb_write_word(IRQ_STATUS, 32'h4);
    ref_cycles(8);
    check_read("IRQ_STATUS after two quick clears", IRQ_STATUS, 32'h2);

    // clear and a new event in the same CLK_REF cycle
    clear_with_event();
    ref_cycles(8);
    check_read("IRQ_STATUS after clear racing event", IRQ_STATUS, 32'h2);

    // the hold register also follows the block reset
    rst_n = 1'b0;
    #1;
    if (hold_rx_n !== 1'b0 || rst_pixb_n !== 1'b0 || apb_ready !== 1'b0) fail("block reset not applied");
    #200;
    rst_n = 1'b1;
    ref_cycles(12);
    check_read("IRQ_STATUS after block reset", IRQ_STATUS, 32'h0);
    check_read("A_HTIMING after block reset", A_HTIMING, {4'd0, 12'd2200, 4'd0, 12'd1920});

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
