// APB register bank with configuration, status, interrupts and counter copies.
// Plain registers answer without a wait state, with the response registered
// in the setup phase, and writes land at the end of the access phase. Status
// and interrupt bits arrive from CLK_REF through two flops each and the
// counters are copies left by each domain's snapshot handshake, so a read of
// either waits until those flops have been clocked twice within the transfer.
// PCLK may have stopped right before the setup phase, and this way no read
// returns a sample taken before it.
module apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // engine configuration
  output logic        cfg_enable_a,
  output logic [11:0] cfg_a_h_active,
  output logic [11:0] cfg_a_h_total,
  output logic [11:0] cfg_a_h_sync_start,
  output logic [11:0] cfg_a_h_sync_end,
  output logic [11:0] cfg_a_v_active,
  output logic [11:0] cfg_a_v_total,
  output logic [11:0] cfg_a_v_sync_start,
  output logic [11:0] cfg_a_v_sync_end,
  output logic        cfg_a_hsync_low,
  output logic        cfg_a_vsync_low,
  output logic        cfg_a_de_low,
  output logic        cfg_enable_b,
  output logic [11:0] cfg_b_h_active,
  output logic [11:0] cfg_b_h_total,
  output logic [11:0] cfg_b_h_sync_start,
  output logic [11:0] cfg_b_h_sync_end,
  output logic [11:0] cfg_b_v_active,
  output logic [11:0] cfg_b_v_total,
  output logic [11:0] cfg_b_v_sync_start,
  output logic [11:0] cfg_b_v_sync_end,
  output logic        cfg_b_hsync_low,
  output logic        cfg_b_vsync_low,
  output logic        cfg_b_de_low,

  // counter snapshots
  output logic        snap_req_toggle_rx,
  input  logic        snap_ack_toggle_rx,
  input  logic [95:0] snap_data_rx,
  output logic        snap_req_toggle_pixa,
  input  logic        snap_ack_toggle_pixa,
  input  logic [31:0] snap_data_pixa,
  output logic        snap_req_toggle_pixb,
  input  logic        snap_ack_toggle_pixb,
  input  logic [31:0] snap_data_pixb,

  // reference domain
  input  logic [7:0]  ref_status,
  input  logic [3:0]  irq_status,
  output logic [3:0]  irq_mask,
  output logic        irq_clear_toggle,
  output logic [3:0]  irq_clear_bits,
  input  logic        irq_clear_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5244_5803;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_MASK = 10'h004;
  localparam logic [9:0] ADDR_SNAPSHOT = 10'h005;
  localparam logic [9:0] ADDR_A_HTIMING = 10'h008;
  localparam logic [9:0] ADDR_A_HSYNC = 10'h009;
  localparam logic [9:0] ADDR_A_VTIMING = 10'h00A;
  localparam logic [9:0] ADDR_A_VSYNC = 10'h00B;
  localparam logic [9:0] ADDR_B_HTIMING = 10'h00C;
  localparam logic [9:0] ADDR_B_HSYNC = 10'h00D;
  localparam logic [9:0] ADDR_B_VTIMING = 10'h00E;
  localparam logic [9:0] ADDR_B_VSYNC = 10'h00F;
  localparam logic [9:0] ADDR_RX_CORRECTED = 10'h010;
  localparam logic [9:0] ADDR_RX_UNCORR = 10'h011;
  localparam logic [9:0] ADDR_RX_CRC_ERR = 10'h012;
  localparam logic [9:0] ADDR_RX_RETRY_A = 10'h013;
  localparam logic [9:0] ADDR_RX_RETRY_B = 10'h014;
  localparam logic [9:0] ADDR_RX_MARKER = 10'h015;
  localparam logic [9:0] ADDR_PA_BLACK = 10'h016;
  localparam logic [9:0] ADDR_PA_FRAMES = 10'h017;
  localparam logic [9:0] ADDR_PB_BLACK = 10'h018;
  localparam logic [9:0] ADDR_PB_FRAMES = 10'h019;

  logic [9:0]  word_addr;
  logic        setup_phase;
  logic        access_phase;
  logic        write_access;
  logic        ready_q;
  logic        response_q;
  logic        late_setup;
  logic        start;
  logic        capture;
  logic [1:0]  read_waits;
  logic [1:0]  hold_q;
  logic [31:0] rdata_q;
  logic        slverr_q;
  logic [31:0] read_data;
  logic        read_error;
  logic        error_q;
  logic        response_error;
  logic        io_clk;
  logic        config_clk;
  logic        config_enable;
  logic        io_enable;

  logic [1:0]  ctrl_q;
  logic [3:0]  irq_mask_q;
  logic [23:0] a_htiming_q;
  logic [23:0] a_hsync_q;
  logic [23:0] a_vtiming_q;
  logic [23:0] a_vsync_q;
  logic [23:0] b_htiming_q;
  logic [23:0] b_hsync_q;
  logic [23:0] b_vtiming_q;
  logic [23:0] b_vsync_q;
  logic        a_hsync_low_q;
  logic        a_vsync_low_q;
  logic        b_hsync_low_q;
  logic        b_vsync_low_q;
  logic        a_de_low_q;
  logic        b_de_low_q;

  logic [7:0]  status_sync;
  logic [3:0]  irq_status_sync;
  logic [2:0]  domain_in_reset;
  logic        snapshot_request;
  logic [95:0] counters_rx;
  logic [31:0] counters_pixa;
  logic [31:0] counters_pixb;
  logic [2:0]  snapshot_ready;

  logic        clear_ack_sync;
  logic        clear_busy;
  logic        clear_write;
  logic [3:0]  clear_queued_q;
  logic [3:0]  clear_bits_q;
  logic        clear_toggle_q;

  assign word_addr = apb_addr[11:2];
  assign setup_phase = apb_sel & ~apb_enable;
  assign access_phase = apb_sel & apb_enable;
  assign write_access = access_phase & apb_write & response_q;

  // An access phase whose setup phase fell in reset gets one wait state, in
  // which the transfer starts as a setup phase would have started it.
  assign late_setup = access_phase & ~response_q & (hold_q == 2'd0);
  assign start = setup_phase | late_setup;

  // wait states of reads behind synchronizers
  // A status bit is fresh once its synchronizer has been clocked twice, and
  // a snapshot copy or ready bit one edge after that. We count from the edge
  // that starts the transfer, because PCLK may have stopped just before it.
  always_comb begin
    read_waits = 2'd0;
    if (!apb_write) begin
      case (word_addr)
        ADDR_STATUS,
        ADDR_IRQ_STATUS: read_waits = 2'd2;
        ADDR_SNAPSHOT,
        ADDR_RX_CORRECTED,
        ADDR_RX_UNCORR,
        ADDR_RX_CRC_ERR,
        ADDR_RX_RETRY_A,
        ADDR_RX_RETRY_B,
        ADDR_RX_MARKER,
        ADDR_PA_BLACK,
        ADDR_PA_FRAMES,
        ADDR_PB_BLACK,
        ADDR_PB_FRAMES: read_waits = 2'd3;
        default: read_waits = 2'd0;
      endcase
    end
  end

  assign capture = start ? (read_waits == 2'd0) : (access_phase & (hold_q == 2'd1));

  // out of reset, wait states, and the response of the current transfer
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      hold_q <= 2'd0;
      response_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (start) begin
        hold_q <= read_waits;
      end else if (hold_q != 2'd0) begin
        hold_q <= access_phase ? hold_q - 2'd1 : 2'd0;
      end
      response_q <= capture;
    end
  end

  // crossings from CLK_REF
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_status_sync
    sync_2ff u_sync (
      .clk(pclk),
      .rst_n(rst_n),
      .d(ref_status[bit_index]),
      .q(status_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_irq_sync
    sync_2ff u_sync (
      .clk(pclk),
      .rst_n(rst_n),
      .d(irq_status[bit_index]),
      .q(irq_status_sync[bit_index])
    );
  end

  assign domain_in_reset = status_sync[2:0];

  // configuration bank
  // The gate also opens while ready is low, so the bank is clocked during
  // reset. Silicon resets it without a clock, but a simulation that starts in
  // reset sees no reset edge and relies on a clocked reset value instead.
  assign config_enable = write_access | ~ready_q;

  clock_gate u_config_gate (
    .clk(pclk),
    .enable(config_enable),
    .test_enable(scan_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 2'd0;
      irq_mask_q <= 4'd0;
      a_htiming_q <= {12'd2200, 12'd1920};
      a_hsync_q <= {12'd2052, 12'd2008};
      a_vtiming_q <= {12'd750, 12'd720};
      a_vsync_q <= {12'd730, 12'd725};
      b_htiming_q <= {12'd1500, 12'd1280};
      b_hsync_q <= {12'd1360, 12'd1328};
      b_vtiming_q <= {12'd500, 12'd480};
      b_vsync_q <= {12'd488, 12'd483};
      a_hsync_low_q <= 1'b0;
      a_vsync_low_q <= 1'b0;
      b_hsync_low_q <= 1'b0;
      b_vsync_low_q <= 1'b0;
      a_de_low_q <= 1'b0;
      b_de_low_q <= 1'b0;
    end else if (write_access) begin
      case (word_addr)
        ADDR_CTRL: begin
          ctrl_q <= apb_wdata[1:0];
          a_de_low_q <= apb_wdata[2];
          b_de_low_q <= apb_wdata[3];
        end
        ADDR_IRQ_MASK: irq_mask_q <= apb_wdata[3:0];
        ADDR_A_HTIMING: a_htiming_q <= {apb_wdata[27:16], apb_wdata[11:0]};
        ADDR_A_HSYNC: begin
          a_hsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
          a_hsync_low_q <= apb_wdata[31];
        end
        ADDR_A_VTIMING: a_vtiming_q <= {apb_wdata[27:16], apb_wdata[11:0]};
        ADDR_A_VSYNC: begin
          a_vsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
          a_vsync_low_q <= apb_wdata[31];
        end
        ADDR_B_HTIMING: b_htiming_q <= {apb_wdata[27:16], apb_wdata[11:0]};
        ADDR_B_HSYNC: begin
          b_hsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
          b_hsync_low_q <= apb_wdata[31];
        end
        ADDR_B_VTIMING: b_vtiming_q <= {apb_wdata[27:16], apb_wdata[11:0]};
        ADDR_B_VSYNC: begin
          b_vsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
          b_vsync_low_q <= apb_wdata[31];
        end
        default: ;
      endcase
    end
  end

  // counter snapshots
  assign snapshot_request = write_access & (word_addr == ADDR_SNAPSHOT);

  snapshot_port #(.N(6)) u_snap_rx (
    .clk(pclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(snapshot_request),
    .domain_in_reset(domain_in_reset[0]),
    .snap_req_toggle(snap_req_toggle_rx),
    .snap_ack_toggle(snap_ack_toggle_rx),
    .snap_data(snap_data_rx),
    .counters(counters_rx),
    .ready(snapshot_ready[0])
  );

  snapshot_port #(.N(2)) u_snap_pixa (
    .clk(pclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(snapshot_request),
    .domain_in_reset(domain_in_reset[1]),
    .snap_req_toggle(snap_req_toggle_pixa),
    .snap_ack_toggle(snap_ack_toggle_pixa),
    .snap_data(snap_data_pixa),
    .counters(counters_pixa),
    .ready(snapshot_ready[1])
  );

  snapshot_port #(.N(2)) u_snap_pixb (
    .clk(pclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(snapshot_request),
    .domain_in_reset(domain_in_reset[2]),
    .snap_req_toggle(snap_req_toggle_pixb),
    .snap_ack_toggle(snap_ack_toggle_pixb),
    .snap_data(snap_data_pixb),
    .counters(counters_pixb),
    .ready(snapshot_ready[2])
  );

  // interrupt clear toward CLK_REF
  // The clear bits stay put until CLK_REF acknowledges the toggle. A clear
  // written in the meantime is queued and sent after the acknowledge.
  sync_2ff u_clear_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(irq_clear_ack),
    .q(clear_ack_sync)
  );

  assign clear_busy = clear_toggle_q ^ clear_ack_sync;
  assign clear_write = write_access & (word_addr == ADDR_IRQ_STATUS) & (|apb_wdata[3:0]);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_queued_q <= 4'd0;
      clear_bits_q <= 4'd0;
      clear_toggle_q <= 1'b0;
    end else if (clear_busy) begin
      if (clear_write) begin
        clear_queued_q <= clear_queued_q | apb_wdata[3:0];
      end
    end else if (clear_write || (|clear_queued_q)) begin
      clear_bits_q <= clear_queued_q | (clear_write ? apb_wdata[3:0] : 4'd0);
      clear_queued_q <= 4'd0;
      clear_toggle_q <= ~clear_toggle_q;
    end
  end

  // read multiplexer
  always_comb begin
    read_data = 32'd0;
    case (word_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {28'd0, b_de_low_q, a_de_low_q, ctrl_q};
      ADDR_STATUS: read_data = {24'd0, status_sync};
      ADDR_IRQ_STATUS: read_data = {28'd0, irq_status_sync};
      ADDR_IRQ_MASK: read_data = {28'd0, irq_mask_q};
      ADDR_SNAPSHOT: read_data = {29'd0, snapshot_ready};
      ADDR_A_HTIMING: read_data = {4'd0, a_htiming_q[23:12], 4'd0, a_htiming_q[11:0]};
      ADDR_A_HSYNC: read_data = {a_hsync_low_q, 3'd0, a_hsync_q[23:12], 4'd0, a_hsync_q[11:0]};
      ADDR_A_VTIMING: read_data = {4'd0, a_vtiming_q[23:12], 4'd0, a_vtiming_q[11:0]};
      ADDR_A_VSYNC: read_data = {a_vsync_low_q, 3'd0, a_vsync_q[23:12], 4'd0, a_vsync_q[11:0]};
      ADDR_B_HTIMING: read_data = {4'd0, b_htiming_q[23:12], 4'd0, b_htiming_q[11:0]};
      ADDR_B_HSYNC: read_data = {b_hsync_low_q, 3'd0, b_hsync_q[23:12], 4'd0, b_hsync_q[11:0]};
      ADDR_B_VTIMING: read_data = {4'd0, b_vtiming_q[23:12], 4'd0, b_vtiming_q[11:0]};
      ADDR_B_VSYNC: read_data = {b_vsync_low_q, 3'd0, b_vsync_q[23:12], 4'd0, b_vsync_q[11:0]};
      ADDR_RX_CORRECTED: read_data = {16'd0, counters_rx[15:0]};
      ADDR_RX_UNCORR: read_data = {16'd0, counters_rx[31:16]};
      ADDR_RX_CRC_ERR: read_data = {16'd0, counters_rx[47:32]};
      ADDR_RX_RETRY_A: read_data = {16'd0, counters_rx[63:48]};
      ADDR_RX_RETRY_B: read_data = {16'd0, counters_rx[79:64]};
      ADDR_RX_MARKER: read_data = {16'd0, counters_rx[95:80]};
      ADDR_PA_BLACK: read_data = {16'd0, counters_pixa[15:0]};
      ADDR_PA_FRAMES: read_data = {16'd0, counters_pixa[31:16]};
      ADDR_PB_BLACK: read_data = {16'd0, counters_pixb[15:0]};
      ADDR_PB_FRAMES: read_data = {16'd0, counters_pixb[31:16]};
      default: read_data = 32'd0;
    endcase
  end

  // counter reads of a domain in reset
  always_comb begin
    case (word_addr)
      ADDR_RX_CORRECTED,
      ADDR_RX_UNCORR,
      ADDR_RX_CRC_ERR,
      ADDR_RX_RETRY_A,
      ADDR_RX_RETRY_B,
      ADDR_RX_MARKER: read_error = domain_in_reset[0];
      ADDR_PA_BLACK,
      ADDR_PA_FRAMES: read_error = domain_in_reset[1];
      ADDR_PB_BLACK,
      ADDR_PB_FRAMES: read_error = domain_in_reset[2];
      default: read_error = 1'b0;
    endcase
  end

  // read response
  // A counter read takes its error one edge before its response, so that
  // the error and the counter copy both rest on what the synchronizers
  // sampled at the setup edge.
  assign response_error = start ? read_error : error_q;
  assign io_enable = apb_sel | ~ready_q;

  clock_gate u_io_gate (
    .clk(pclk),
    .enable(io_enable),
    .test_enable(scan_en),
    .gclk(io_clk)
  );

  always_ff @(posedge io_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 1'b0;
      rdata_q <= 32'd0;
      slverr_q <= 1'b0;
    end else begin
      if (access_phase && hold_q == 2'd2) begin
        error_q <= read_error;
      end
      if (capture) begin
        rdata_q <= (apb_write || response_error) ? 32'd0 : read_data;
        slverr_q <= ~apb_write & response_error;
      end else if (access_phase) begin
        slverr_q <= 1'b0;
      end
    end
  end

  // outputs
  assign apb_ready = response_q;
  assign apb_rdata = rdata_q;
  assign apb_slverr = slverr_q;

  assign cfg_enable_a = ctrl_q[0];
  assign cfg_a_h_active = a_htiming_q[11:0];
  assign cfg_a_h_total = a_htiming_q[23:12];
  assign cfg_a_h_sync_start = a_hsync_q[11:0];
  assign cfg_a_h_sync_end = a_hsync_q[23:12];
  assign cfg_a_v_active = a_vtiming_q[11:0];
  assign cfg_a_v_total = a_vtiming_q[23:12];
  assign cfg_a_v_sync_start = a_vsync_q[11:0];
  assign cfg_a_v_sync_end = a_vsync_q[23:12];
  assign cfg_a_hsync_low = a_hsync_low_q;
  assign cfg_a_vsync_low = a_vsync_low_q;
  assign cfg_a_de_low = a_de_low_q;

  assign cfg_enable_b = ctrl_q[1];
  assign cfg_b_h_active = b_htiming_q[11:0];
  assign cfg_b_h_total = b_htiming_q[23:12];
  assign cfg_b_h_sync_start = b_hsync_q[11:0];
  assign cfg_b_h_sync_end = b_hsync_q[23:12];
  assign cfg_b_v_active = b_vtiming_q[11:0];
  assign cfg_b_v_total = b_vtiming_q[23:12];
  assign cfg_b_v_sync_start = b_vsync_q[11:0];
  assign cfg_b_v_sync_end = b_vsync_q[23:12];
  assign cfg_b_hsync_low = b_hsync_low_q;
  assign cfg_b_vsync_low = b_vsync_low_q;
  assign cfg_b_de_low = b_de_low_q;

  assign irq_mask = irq_mask_q;
  assign irq_clear_toggle = clear_toggle_q;
  assign irq_clear_bits = clear_bits_q;

endmodule
