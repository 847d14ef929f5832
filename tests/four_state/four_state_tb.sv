// Four-state reset check of rosarno_drx: no unknown control output after reset
`timescale 1ns/1ps

module four_state_tb;

  // clocks run from time zero, through the reset
  reg clk_rx = 1'b0;
  reg clk_pix_a = 1'b0;
  reg clk_pix_b = 1'b0;
  reg pclk = 1'b0;
  reg clk_ref = 1'b0;

  always #(8.333 / 2) clk_rx = ~clk_rx;
  always #(10.101 / 2) clk_pix_a = ~clk_pix_a;
  always #(22.222 / 2) clk_pix_b = ~clk_pix_b;
  always #(20.0 / 2) pclk = ~pclk;
  always #(40.0 / 2) clk_ref = ~clk_ref;

  // inputs, all known from time zero
  reg  [31:0] phy_rx_data = 32'h0;
  reg         phy_rx_valid = 1'b0;
  reg         phy_lock = 1'b1;
  reg         presetn = 1'b0;
  reg  [11:0] apb_addr = 12'h0;
  reg         apb_sel = 1'b0;
  reg         apb_enable = 1'b0;
  reg         apb_write = 1'b0;
  reg  [31:0] apb_wdata = 32'h0;
  reg         rst_n = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'h0;

  wire [15:0] phy_tx_data;
  wire        phy_tx_valid;
  wire [23:0] pa_rgb;
  wire        pa_hsync;
  wire        pa_vsync;
  wire        pa_de;
  wire [23:0] pb_rgb;
  wire        pb_hsync;
  wire        pb_vsync;
  wire        pb_de;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;
  wire        irq;
  wire [7:0]  scan_out;

  rosarno_drx dut (
    .clk_rx(clk_rx), .phy_rx_data(phy_rx_data), .phy_rx_valid(phy_rx_valid), .phy_lock(phy_lock),
    .phy_tx_data(phy_tx_data), .phy_tx_valid(phy_tx_valid),
    .clk_pix_a(clk_pix_a), .pa_rgb(pa_rgb), .pa_hsync(pa_hsync), .pa_vsync(pa_vsync), .pa_de(pa_de),
    .clk_pix_b(clk_pix_b), .pb_rgb(pb_rgb), .pb_hsync(pb_hsync), .pb_vsync(pb_vsync), .pb_de(pb_de),
    .pclk(pclk), .presetn(presetn), .apb_addr(apb_addr), .apb_sel(apb_sel), .apb_enable(apb_enable),
    .apb_write(apb_write), .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .clk_ref(clk_ref), .rst_n(rst_n), .irq(irq),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // control outputs, one name a bit
  localparam int CONTROLS = 18;
  wire [CONTROLS-1:0] control = {phy_tx_valid, pa_hsync, pa_vsync, pa_de, pb_hsync, pb_vsync, pb_de,
                                 apb_ready, apb_slverr, irq, scan_out};

  function automatic string control_name(input int index);
    case (index)
      17: return "phy_tx_valid";
      16: return "pa_hsync";
      15: return "pa_vsync";
      14: return "pa_de";
      13: return "pb_hsync";
      12: return "pb_vsync";
      11: return "pb_de";
      10: return "apb_ready";
      9: return "apb_slverr";
      8: return "irq";
      default: return $sformatf("scan_out[%0d]", index);
    endcase
  endfunction

  // The check starts four CLK_REF cycles after rst_n rises.
  localparam realtime RESET_LOW = 160.0;
  localparam realtime PRESET_LOW = 40.0;
  localparam realtime CHECK_FROM = RESET_LOW + 160.0;

  bit      checking = 1'b0;
  int      control_errors = 0;
  int      data_errors = 0;
  bit      reported [CONTROLS];
  int      control_checks = 0;
  int      data_checks = 0;
  int      uplink_words = 0;
  int      active_a = 0;
  int      active_b = 0;

  task automatic check_controls();
    for (int i = 0; i < CONTROLS; i++)
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        control_errors++;
        if (!reported[i]) begin
          reported[i] = 1'b1;
          $display("%t ERROR %s is %b", $realtime, control_name(i), control[i]);
        end
      end
    control_checks++;
  endtask

  always @(control) if (checking) check_controls();
  always @(posedge clk_ref) if (checking) check_controls();

  // data outputs, where the specification defines them
  task automatic data_error(input string text);
    data_errors++;
    if (data_errors <= 5) $display("%t ERROR %s", $realtime, text);
  endtask

  always @(posedge clk_rx)
    if (checking && phy_tx_valid === 1'b1) begin
      data_checks++;
      uplink_words++;
      if ((^phy_tx_data) === 1'bx) data_error($sformatf("phy_tx_data %h in the uplink window", phy_tx_data));
    end

  always @(posedge clk_pix_a)
    if (checking && pa_de === 1'b1) begin
      data_checks++;
      active_a++;
      if ((^pa_rgb) === 1'bx) data_error($sformatf("pa_rgb %h with pa_de high", pa_rgb));
    end

  always @(posedge clk_pix_b)
    if (checking && pb_de === 1'b1) begin
      data_checks++;
      active_b++;
      if ((^pb_rgb) === 1'bx) data_error($sformatf("pb_rgb %h with pb_de high", pb_rgb));
    end

  always @(posedge pclk)
    if (checking && apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1 && apb_write === 1'b0) begin
      data_checks++;
      if ((^apb_rdata) === 1'bx) data_error($sformatf("apb_rdata %h on a read of %03h", apb_rdata, apb_addr));
    end

  // APB master
  task automatic apb_access(input bit write, input [11:0] addr, input [31:0] data);
    int waits = 0;
    @(posedge pclk);
    apb_addr <= addr;
    apb_write <= write;
    apb_wdata <= data;
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && waits < 50) begin
      @(posedge pclk);
      waits++;
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  // downlink replay, one word a CLK_RX cycle
  reg  [32:0] replay [0:12287];
  int         replay_index = -1;

  always @(posedge clk_rx)
    if (replay_index >= 0 && replay_index < 12288) begin
      {phy_rx_valid, phy_rx_data} <= #1 replay[replay_index];
      replay_index <= replay_index + 1;
    end else begin
      {phy_rx_valid, phy_rx_data} <= #1 33'h0;
    end

  initial begin
    string   replay_file;
    string   fault;
    realtime run_length;
    fault = "";
    run_length = 60000.0;
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("run_ns=%f", run_length));
    if (!$value$plusargs("replay=%s", replay_file)) begin
      $display("FOUR-STATE FAIL: no +replay file");
      $finish;
    end
    $readmemh(replay_file, replay);
    if ((^replay[12287]) === 1'bx) begin
      $display("FOUR-STATE FAIL: %s did not load", replay_file);
      $finish;
    end

    // minimum reset lengths
    #(PRESET_LOW);
    presetn = 1'b1;
    #(RESET_LOW - PRESET_LOW);
    rst_n = 1'b1;
    #(CHECK_FROM - RESET_LOW);
    checking = 1'b1;
    check_controls();

    // short frames, both streams on, then the downlink
    #(1500.0);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b1, 12'h028, {16'd2, 16'd1});
    apb_access(1'b1, 12'h02C, {16'd2, 16'd1});
    apb_access(1'b1, 12'h038, {16'd2, 16'd1});
    apb_access(1'b1, 12'h03C, {16'd2, 16'd1});
    apb_access(1'b1, 12'h010, 32'hF);
    apb_access(1'b1, 12'h004, 32'h3);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b0, 12'h040, 32'h0);
    @(posedge clk_rx);
    replay_index = 0;

    // A deliberately unknown phy_lock must show up on the outputs.
    if (fault == "x_phy_lock") begin
      #(20000.0);
      $display("%t fault injected: phy_lock unknown for 1 us", $realtime);
      phy_lock = 1'bx;
      #(1000.0);
      phy_lock = 1'b1;
    end

    #(run_length - $realtime);
    $display("%0d control checks, %0d data checks, %0d downlink words replayed",
             control_checks, data_checks, replay_index);
    $display("%0d uplink words, %0d active pixels on panel A, %0d on panel B", uplink_words, active_a, active_b);
    if (uplink_words == 0 || active_a == 0 || active_b == 0) begin
      control_errors++;
      $display("ERROR the run never reached an uplink window or an active line on both panels");
    end
    if (control_errors == 0 && data_errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d unknown control samples, %0d unknown data samples",
                  control_errors, data_errors);
    $finish;
  end

endmodule
