// Stop-restart bench of rosarno_drx, one stopped clock and one phase a run
`timescale 1ns/1ps

`ifdef SR_PROBES
  `include `SR_PROBES
`else
  `include "sr_probes.svh"
`endif

`ifndef DRX_ID
  `define DRX_ID 32'h5244_5803
`endif

module stop_restart_tb;
  import drx_tb_pkg::*;

  // ports of the block
  logic        clk_rx = 1'b0;
  logic [31:0] phy_rx_data;
  logic        phy_rx_valid;
  logic        phy_lock = 1'b1;
  logic [15:0] phy_tx_data;
  logic        phy_tx_valid;
  logic        clk_pix_a = 1'b0;
  logic [23:0] pa_rgb;
  logic        pa_hsync;
  logic        pa_vsync;
  logic        pa_de;
  logic        clk_pix_b = 1'b0;
  logic [23:0] pb_rgb;
  logic        pb_hsync;
  logic        pb_vsync;
  logic        pb_de;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_addr = 12'h0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = 32'h0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        clk_ref = 1'b0;
  logic        rst_n = 1'b0;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  logic [7:0]  scan_out;

  rosarno_drx dut (.*);

  sr_link_tx tx (
    .clk(clk_rx),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .phy_tx_data(phy_tx_data),
    .phy_tx_valid(phy_tx_valid)
  );

  sr_display_check #(.STREAM(0)) panel_a (
    .clk(clk_pix_a),
    .rgb(pa_rgb),
    .hsync(pa_hsync),
    .vsync(pa_vsync),
    .de(pa_de)
  );

  sr_display_check #(.STREAM(1)) panel_b (
    .clk(clk_pix_b),
    .rgb(pb_rgb),
    .hsync(pb_hsync),
    .vsync(pb_vsync),
    .de(pb_de)
  );

  // clocks: rx, pixa, pixb, pclk, ref
  localparam int RX = 0;
  localparam int PIXA = 1;
  localparam int PIXB = 2;
  localparam int PCLK = 3;
  localparam string CLOCK_NAME [4] = '{"clk_rx", "clk_pix_a", "clk_pix_b", "pclk"};
  localparam realtime PERIOD [5] = '{8.333, 10.101, 22.222, 20.0, 40.0};
  localparam realtime FIRST_RISE [5] = '{0.7, 1.3, 3.4, 2.9, 5.3};

  // The stop instant moves by 2.625 ns a phase, a sixteenth of the CLK_REF
  // period plus a little, so the sixteen phases also land on sixteen
  // different points of the 20 ns PCLK period instead of eight.
  localparam realtime STOP_BASE = 200000.0;
  localparam realtime PHASE_STEP = 2.625;
  localparam realtime STOP_LENGTH = 1500.0;
  localparam realtime RECOVERY_LIMIT = 260000.0;

  int      stop_index = PIXA;
  int      phase = 0;
  int      release_limit = 32;
  string   fault = "";
  realtime t_stop;
  realtime t_restart;
  realtime origin [5];
  bit      ready = 1'b0;
  bit      stopped_once = 1'b0;

  for (genvar i = 0; i < 5; i++) begin : g_clock
    initial begin
      longint  n = 0;
      automatic realtime half = PERIOD[i] / 2.0;
      wait (ready);
      forever begin
        automatic realtime rise = origin[i] + n * PERIOD[i];
        #(rise - $realtime);
        case (i)
          0: clk_rx = 1'b1;
          1: clk_pix_a = 1'b1;
          2: clk_pix_b = 1'b1;
          3: pclk = 1'b1;
          default: clk_ref = 1'b1;
        endcase
        #(rise + half - $realtime);
        case (i)
          0: clk_rx = 1'b0;
          1: clk_pix_a = 1'b0;
          2: clk_pix_b = 1'b0;
          3: pclk = 1'b0;
          default: clk_ref = 1'b0;
        endcase
        n++;
        if (i == stop_index && !stopped_once && rise + half > t_stop - 0.01) begin
          stopped_once = 1'b1;
          wait_until(t_restart);
          origin[i] = t_restart;
          n = 0;
        end
      end
    end
  end

  logic stopped_clock;
  assign stopped_clock = stop_index == RX ? clk_rx : stop_index == PIXA ? clk_pix_a :
                         stop_index == PIXB ? clk_pix_b : pclk;

  task automatic wait_until(realtime moment);
    if (moment < $realtime) $display("%t wait_until(%0.3f) is late", $realtime, moment);
    else #(moment - $realtime);
  endtask

  // checks and notes
  int      errors = 0;
  string   first_note = "";
  realtime first_note_time = -1.0;

  function automatic void fail(string text);
    errors++;
    if (first_note_time < 0.0) begin
      first_note = text;
      first_note_time = $realtime;
    end
    $display("%t ERROR %s", $realtime, text);
  endfunction

  function automatic bit released(int domain);
    case (domain)
      RX: return `RELEASED_RX === 1'b1;
      PIXA: return `RELEASED_PIXA === 1'b1;
      PIXB: return `RELEASED_PIXB === 1'b1;
      default: return `RELEASED_APB === 1'b1;
    endcase
  endfunction

  // APB master. A transfer asked for while PCLK rests low drives its setup
  // phase at once, so the first edge after the restart takes it.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, input bit now = 1'b0);
    int waits = 0;
    if (!now) @(posedge pclk);
    apb_addr <= addr;
    apb_write <= write;
    apb_wdata <= wdata;
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_ready === 1'b1) break;
      if (++waits > 50) begin
        fail($sformatf("APB %s of %03h never completed", write ? "write" : "read", addr));
        break;
      end
    end
    rdata = apb_rdata;
    slverr = apb_slverr === 1'b1;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  task automatic apb_write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, addr, data, rdata, slverr);
    if (slverr) fail($sformatf("APB write of %03h answered with slverr", addr));
  endtask

  task automatic apb_read_reg(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit slverr;
    apb_access(1'b0, addr, 32'h0, data, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB read of %03h: slverr %0d, expected %0d", addr, slverr, expect_error));
    if (expect_error && data !== 32'h0)
      fail($sformatf("APB read of %03h with slverr returned %08h", addr, data));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h", addr, data, value & mask));
  endtask

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_MASK = 12'h010;
  localparam logic [11:0] REG_SNAPSHOT = 12'h014;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam int RX_RETRY_A = 3;
  localparam int RX_RETRY_B = 4;
  localparam int PA_BLACK = 6;
  localparam int PA_FRAMES = 7;
  localparam int PB_BLACK = 8;
  localparam int PB_FRAMES = 9;
  localparam logic [11:0] FIRST_COUNTER [3] = '{12'h040, 12'h058, 12'h060};

  // short frames with the full line timing, one active line a frame
  logic [31:0] timing_value [8] = '{
    {16'd2200, 16'd1920}, {16'd2052, 16'd2008}, {16'd2, 16'd1}, {16'd2, 16'd1},
    {16'd1500, 16'd1280}, {16'd1360, 16'd1328}, {16'd2, 16'd1}, {16'd2, 16'd1}};

  task automatic program_panels();
    for (int i = 0; i < 8; i++) apb_write_reg(12'h020 + 12'(4 * i), timing_value[i]);
    panel_b.h_active = 1280;
    panel_b.h_total = 1500;
    panel_b.hs_start = 1328;
    panel_b.hs_end = 1360;
    tx.frame_len[0] = 45;
    tx.frame_len[1] = 60;
    apb_write_reg(REG_IRQ_MASK, 32'h0);
    apb_write_reg(REG_CTRL, 32'h3);
  endtask

  // counters through a snapshot, away from the uplink window
  typedef struct {
    int counter [10];
    int frames [2];
    int requests [2];
  } snapshot_t;

  task automatic take_snapshot(output snapshot_t snap);
    logic [31:0] data;
    int polls = 0;
    while (tx.cycle < 100 || tx.cycle > 1400) #(200.0);
    apb_write_reg(REG_SNAPSHOT, 32'h1);
    snap.frames[0] = panel_a.frames;
    snap.frames[1] = panel_b.frames;
    snap.requests[0] = tx.requests_seen[0];
    snap.requests[1] = tx.requests_seen[1];
    do begin
      apb_read_reg(REG_SNAPSHOT, data);
      polls++;
    end while (data[2:0] != 3'b111 && polls < 100);
    if (data[2:0] != 3'b111) fail($sformatf("snapshot ready bits %03b", data[2:0]));
    for (int i = 0; i < 10; i++) begin
      apb_read_reg(REG_COUNTERS + 12'(4 * i), data);
      snap.counter[i] = data;
    end
  endtask

  function automatic int delta(int later, int earlier);
    return (later - earlier) & 16'hFFFF;
  endfunction

  // release after the restart, counted in cycles of the restarted clock
  int release_cycles = -1;
  bit held_in_stop = 1'b0;
  int apb_resets = 0;
  bit bring_up_done = 1'b0;

  initial begin
    wait (ready);
    wait_until(t_restart - 1.0);
    held_in_stop = !released(stop_index);
    if (stop_index == RX && phy_tx_valid !== 1'b0) fail("phy_tx_valid not low while rx is in reset");
    if (stop_index == PIXA && {pa_rgb, pa_hsync, pa_vsync, pa_de} !== '0) fail("panel A outputs not low while pixa is in reset");
    if (stop_index == PIXB && {pb_rgb, pb_hsync, pb_vsync, pb_de} !== '0) fail("panel B outputs not low while pixb is in reset");
    if (stop_index != PCLK) begin
      int count = 0;
      while (count < 200) begin
        @(posedge stopped_clock);
        #(0.1);
        count++;
        if (released(stop_index)) break;
      end
      release_cycles = count;
    end
  end

  always @(`RELEASED_APB ) if (bring_up_done && `RELEASED_APB !== 1'b1) apb_resets++;

  // PHY retraining around the CLK_RX stop
  initial begin
    wait (ready);
    if (stop_index == RX) begin
      wait_until(t_stop - 50.0);
      phy_lock = 1'b0;
      wait_until(t_restart - 1.0);
      phy_lock = 1'b1;
    end
  end

  // panels that may go black, and the stopped panel's checker
  initial begin
    wait (ready);
    wait_until(t_stop - 60.0);
    if (stop_index == RX) begin
      panel_a.allow_break = 1'b1;
      panel_b.allow_break = 1'b1;
      tx.requests_seen[0] = 0;
      tx.requests_seen[1] = 0;
    end
    if (stop_index == PIXA || stop_index == PIXB) begin
      #(60.0);
      if (stop_index == PIXA) begin
        panel_a.suspend = 1'b1;
        panel_a.allow_break = 1'b1;
      end else begin
        panel_b.suspend = 1'b1;
        panel_b.allow_break = 1'b1;
      end
      wait_until(t_restart);
      panel_a.suspend = 1'b0;
      panel_b.suspend = 1'b0;
    end
  end

  // deliberate fault: a running domain's reset pulled low during the stop
  initial begin
    wait (ready);
    if (fault != "") begin
      wait_until(t_stop + 400.0);
      $display("%t fault injected: %s for 300 ns", $realtime, fault);
      if (fault == "reset_pixa") force `RELEASED_PIXA = 1'b0;
      else if (fault == "reset_pixb") force `RELEASED_PIXB = 1'b0;
      #(300.0);
      if (fault == "reset_pixa") release `RELEASED_PIXA ;
      else if (fault == "reset_pixb") release `RELEASED_PIXB ;
    end
  end

  // state while the clock is stopped, read over APB
  task automatic check_during_stop();
    logic [31:0] data;
    apb_read_reg(REG_STATUS, data);
    if (data[stop_index] !== 1'b1 || data[3 + stop_index] !== 1'b0)
      fail($sformatf("STATUS %02h during the %s stop", data[7:0], CLOCK_NAME[stop_index]));
    apb_read_reg(FIRST_COUNTER[stop_index], data, 1'b1);
    apb_expect(REG_ID, `DRX_ID);
    apb_write_reg(REG_IRQ_MASK, 32'h5);
    apb_expect(REG_IRQ_MASK, 32'h5);
    apb_write_reg(REG_IRQ_MASK, 32'h0);
  endtask

  // state and configuration after a PCLK stop, called while PCLK rests low
  task automatic check_after_pclk_stop();
    logic [31:0] data;
    bit slverr;
    apb_access(1'b0, REG_IRQ_STATUS, 32'h0, data, slverr, 1'b1);
    if (data[3] !== 1'b1 || slverr)
      fail($sformatf("IRQ_STATUS %01h (slverr %0d) read on the first edge after the PCLK stop", data[3:0], slverr));
    apb_expect(REG_CTRL, 32'h3);
    for (int i = 0; i < 8; i++) apb_expect(12'h020 + 12'(4 * i), timing_value[i]);
    apb_read_reg(REG_IRQ_STATUS, data);
    if (data[3] !== 1'b1) fail($sformatf("IRQ_STATUS %01h after the PCLK stop, bit 3 clear", data[3:0]));
    apb_read_reg(REG_STATUS, data);
    if (data[6:0] !== 7'b1111000) fail($sformatf("STATUS %02h after the PCLK stop", data[7:0]));
  endtask

  // counters of the running domains against what the bench saw
  task automatic check_counters(snapshot_t earlier, snapshot_t later, int frames_at_restart [2]);
    int requests;
    for (int x = 0; x < 2; x++) begin
      int black_index = x == 0 ? PA_BLACK : PB_BLACK;
      int frames_index = x == 0 ? PA_FRAMES : PB_FRAMES;
      int seen;
      int counted;
      bit restarted = stop_index == PIXA + x;
      seen = restarted ? later.frames[x] - frames_at_restart[x] : later.frames[x] - earlier.frames[x];
      counted = restarted ? later.counter[frames_index] : delta(later.counter[frames_index], earlier.counter[frames_index]);
      if (counted < seen - 1 || counted > seen + 1 || counted == 0)
        fail($sformatf("%s_FRAMES counted %0d frames, the panel showed %0d", x == 0 ? "PA" : "PB", counted, seen));
      if (!restarted && stop_index != RX && delta(later.counter[black_index], earlier.counter[black_index]) != 0)
        fail($sformatf("%s_BLACK rose by %0d on a running stream", x == 0 ? "PA" : "PB",
                       delta(later.counter[black_index], earlier.counter[black_index])));
    end
    for (int x = 0; x < 2; x++) begin
      int index = x == 0 ? RX_RETRY_A : RX_RETRY_B;
      int counted = stop_index == RX ? later.counter[index] : delta(later.counter[index], earlier.counter[index]);
      int seen = stop_index == RX ? later.requests[x] : later.requests[x] - earlier.requests[x];
      if (counted != seen)
        fail($sformatf("RX_RETRY_%s counted %0d requests, the uplink carried %0d", x == 0 ? "A" : "B", counted, seen));
    end
    requests = later.requests[0] + later.requests[1] - (stop_index == RX ? 0 : earlier.requests[0] + earlier.requests[1]);
    if (requests == 0) fail("no retry requests between the snapshots, RX counters not exercised");
  endtask

  initial begin
    string      name = "clk_pix_a";
    snapshot_t  earlier;
    snapshot_t  later;
    int         frames_at_restart [2];
    realtime    finish_at;
    int         lost = 0;
    int         duplicated = 0;
    bit         undisturbed = 1'b1;
    string      undisturbed_text;
    bit         release_ok;
    string      verdict;

    void'($value$plusargs("clock=%s", name));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("release_limit=%d", release_limit));
    void'($value$plusargs("fault=%s", fault));
    stop_index = -1;
    for (int i = 0; i < 4; i++) if (CLOCK_NAME[i] == name) stop_index = i;
    if (stop_index < 0) begin
      $display("unknown clock %s", name);
      $finish;
    end
    t_stop = STOP_BASE + phase * PHASE_STEP;
    // The restart moves by 12.5 ns a phase against the stop, so the first
    // edge also lands at sixteen different points of the CLK_REF period.
    t_restart = t_stop + STOP_LENGTH + ((5 * phase) % 16) * 2.5;
    for (int i = 0; i < 5; i++) begin
      automatic realtime half = PERIOD[i] / 2.0;
      origin[i] = FIRST_RISE[i];
      if (i == stop_index)
        origin[i] = t_stop - half - PERIOD[i] * $floor((t_stop - half - FIRST_RISE[i]) / PERIOD[i]);
    end
    $display("stop %s, phase %0d: last falling edge at %0.3f ns, first rising edge at %0.3f ns",
             name, phase, t_stop, t_restart);
    ready = 1'b1;

    // bring-up
    #(200.0);
    rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    presetn = 1'b1;
    begin
      logic [31:0] data;
      int polls = 0;
      do begin
        apb_read_reg(REG_STATUS, data);
        polls++;
      end while ((data[2:0] != 3'b000 || data[6:3] != 4'b1111) && polls < 200);
      if (data[2:0] != 3'b000) fail($sformatf("domains not out of reset after bring-up: STATUS %02h", data[7:0]));
    end
    program_panels();
    while (!(panel_a.showing && panel_b.showing) && $realtime < STOP_BASE - 20000.0) #(1000.0);
    if (!(panel_a.showing && panel_b.showing))
      fail($sformatf("panels not showing their streams before the stop (A %0d, B %0d)", panel_a.showing, panel_b.showing));
    $display("%t both panels show their streams", $realtime);
    wait_until(STOP_BASE - 15000.0);
    take_snapshot(earlier);
    bring_up_done = 1'b1;

    // stop and restart
    if (stop_index == PCLK) begin
      wait_until(t_restart - 5.0);
      check_after_pclk_stop();
    end else begin
      wait_until(t_stop + 800.0);
      check_during_stop();
    end
    if (stop_index != PCLK) wait_until(t_restart);
    frames_at_restart[0] = panel_a.frames;
    frames_at_restart[1] = panel_b.frames;

    // recovery: every interrupted stream back, then one more frame of each
    finish_at = t_restart + 70000.0;
    while ((panel_a.allow_break || panel_b.allow_break) && $realtime < t_stop + RECOVERY_LIMIT) #(1000.0);
    if (panel_a.allow_break) fail("panel A did not show its stream again after the restart");
    if (panel_b.allow_break) fail("panel B did not show its stream again after the restart");
    if (stop_index == RX && (panel_a.breaks == 0 || panel_b.breaks == 0))
      fail("a panel kept showing its stream while rx was in reset");
    if ($realtime + 100000.0 > finish_at) finish_at = $realtime + 100000.0;
    wait_until(finish_at);
    take_snapshot(later);
    check_counters(earlier, later, frames_at_restart);

    // verdict
    if (stop_index == PCLK) begin
      release_ok = apb_resets == 0;
      if (!release_ok) fail("the apb domain was reset by the PCLK stop");
    end else begin
      release_ok = held_in_stop && release_cycles > 0 && release_cycles <= release_limit;
      if (!held_in_stop) fail($sformatf("%s domain not in reset at the restart", CLOCK_NAME[stop_index]));
      if (release_cycles > release_limit)
        fail($sformatf("released after %0d cycles, limit %0d", release_cycles, release_limit));
    end
    if (apb_resets != 0 && stop_index != PCLK) fail("the apb domain was reset");
    if (tx.bad_windows != 0) fail($sformatf("%0d malformed uplink windows", tx.bad_windows));
    if (stop_index != PIXA && panel_a.glitches != 0) undisturbed = 1'b0;
    if (stop_index != PIXB && panel_b.glitches != 0) undisturbed = 1'b0;
    if (stop_index == PIXA && panel_a.glitches != 0) fail("panel A timing wrong after its restart");
    if (stop_index == PIXB && panel_b.glitches != 0) fail("panel B timing wrong after its restart");
    if (errors != 0) undisturbed = 1'b0;
    lost = panel_a.lost + panel_a.skipped + panel_b.lost + panel_b.skipped;
    duplicated = panel_a.duplicated + panel_b.duplicated;
    if (panel_a.corrupt + panel_b.corrupt + panel_a.misaligned + panel_b.misaligned != 0) undisturbed = 1'b0;
    undisturbed_text = undisturbed ? "yes" : "no";
    verdict = release_ok && undisturbed && lost == 0 && duplicated == 0 ? "PASS" : "FAIL";
    if (panel_b.first_text != "" && (first_note_time < 0.0 || panel_b.first_problem < first_note_time)) begin
      first_note = {"panel B ", panel_b.first_text};
      first_note_time = panel_b.first_problem;
    end
    if (panel_a.first_text != "" && (first_note_time < 0.0 || panel_a.first_problem < first_note_time)) begin
      first_note = {"panel A ", panel_a.first_text};
      first_note_time = panel_a.first_problem;
    end
    $display("panel A: %0d frames, %0d shown, %0d black, %0d starts, %0d glitches, %0d corrupt, %0d misaligned",
             panel_a.frames, panel_a.shown, panel_a.black, panel_a.starts, panel_a.glitches, panel_a.corrupt, panel_a.misaligned);
    $display("panel B: %0d frames, %0d shown, %0d black, %0d starts, %0d glitches, %0d corrupt, %0d misaligned",
             panel_b.frames, panel_b.shown, panel_b.black, panel_b.starts, panel_b.glitches, panel_b.corrupt, panel_b.misaligned);
    $display("link: %0d windows, %0d requests A, %0d requests B, %0d losses made, %0d retries sent",
             tx.windows_seen, tx.requests_seen[0], tx.requests_seen[1], tx.losses_made, tx.retries_sent);
    $display("RESULT clock=%s phase=%0d stop_ns=%0.3f release=%s undisturbed=%s lost=%0d duplicated=%0d verdict=%s fault=%s notes=%s",
             name, phase, t_stop, stop_index == PCLK ? "none" : $sformatf("%0d", release_cycles),
             undisturbed_text, lost, duplicated, verdict, fault == "" ? "none" : fault,
             first_note == "" ? "-" : first_note);
    $finish;
  end

  // watchdog
  initial begin
    #(STOP_BASE + RECOVERY_LIMIT + 150000.0);
    $display("RESULT clock=%s phase=%0d stop_ns=%0.3f release=%0d undisturbed=no lost=0 duplicated=0 verdict=FAIL fault=%s notes=watchdog",
             stop_index >= 0 ? CLOCK_NAME[stop_index] : "?", phase, t_stop, release_cycles, fault == "" ? "none" : fault);
    $finish;
  end

endmodule
