// FIFO read side of a pixel engine: stream start, read pointer, received flags
// and the Gray count of finished containers. A new start slot from the rx side
// is loaded at the next frame start, and reading begins at the top of the next
// frame, one word in each of three cycles out of four across the visible area.
// A container whose slot was not received is not read and goes down the
// pipeline as black words.
module pixel_fetch #(
  parameter int P = 32,
  parameter int ADDR_BITS = 11
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run,
  input  logic                     start_toggle,
  input  logic [5:0]               start_slot,
  input  logic [63:0]              received,
  input  logic                     rx_running,
  input  logic [1:0]               phase,
  input  logic                     h_visible,
  input  logic                     v_visible,
  input  logic                     frame_start,
  input  logic                     frame_top,
  output logic                     show,
  output logic                     rd_en,
  output logic [ADDR_BITS - 1 : 0] rd_addr,
  output logic                     word_valid,
  output logic                     word_black,
  output logic                     loaded,
  output logic                     ev_black,
  output logic [7:0]               read_count_gray
);

  localparam int WORD_BITS = $clog2(P);

  // crossings from rx
  logic        start_sync;
  logic        running_sync;
  logic [63:0] received_sync;

  sync_2ff u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (start_toggle),
    .q    (start_sync)
  );

  sync_2ff u_running_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rx_running),
    .q    (running_sync)
  );

  for (genvar i = 0; i < 64; i++) begin : g_received
    sync_2ff u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (received[i]),
      .q    (received_sync[i])
    );
  end

  // start toggle
  logic       start_delay_q;
  logic [1:0] start_seen_q;
  logic       start_event;
  logic [5:0] start_slot_q;

  // The toggle is delayed by two more flops, so a new start is seen after
  // rx_running has passed its own synchronizer and is not dropped as stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay_q <= 1'b0;
      start_seen_q <= '0;
      start_slot_q <= '0;
    end else begin
      start_delay_q <= start_sync;
      start_seen_q <= {start_seen_q[0], start_delay_q};
      if (start_event) begin
        start_slot_q <= start_slot;
      end
    end
  end

  assign start_event = start_seen_q[0] != start_seen_q[1];

  // load and reading state
  logic pending_q;
  logic loaded_q;
  logic reading_q;
  logic load;
  logic reading;
  logic loaded_next;

  assign load = frame_start && pending_q && running_sync && !start_event;
  assign loaded_next = running_sync && !start_event && (loaded_q || load);
  assign reading = loaded_q && (reading_q || frame_top);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      loaded_q <= 1'b0;
      reading_q <= 1'b0;
    end else if (!run) begin
      pending_q <= 1'b0;
      loaded_q <= 1'b0;
      reading_q <= 1'b0;
    end else begin
      pending_q <= running_sync && (start_event || (pending_q && !load));
      loaded_q <= loaded_next;
      reading_q <= loaded_next && reading;
    end
  end

  // read pointer
  logic [5:0]               slot_q;
  logic [WORD_BITS - 1 : 0] word_q;
  logic                     issue;
  logic                     container_first;
  logic                     container_last;
  logic                     slot_received;
  logic                     container_ok_q;
  logic                     word_ok;

  assign show = reading && h_visible && v_visible;
  assign issue = show && (phase != 2'd3);
  assign container_first = (word_q == '0);
  assign container_last = (word_q == WORD_BITS'(P - 1));
  assign slot_received = received_sync[slot_q];
  assign word_ok = container_first ? slot_received : container_ok_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      word_q <= '0;
      container_ok_q <= 1'b0;
    end else if (load) begin
      slot_q <= start_slot_q;
      word_q <= '0;
    end else if (issue) begin
      word_q <= word_q + 1'b1;
      if (container_last) begin
        slot_q <= slot_q + 1'b1;
      end
      if (container_first) begin
        container_ok_q <= slot_received;
      end
    end
  end

  // read request
  logic                     rd_en_q;
  logic [ADDR_BITS - 1 : 0] rd_addr_q;
  logic                     word_valid_q;
  logic                     word_black_q;
  logic                     word_last_q;
  logic                     ev_black_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      rd_addr_q <= '0;
      word_valid_q <= 1'b0;
      word_black_q <= 1'b0;
      word_last_q <= 1'b0;
      ev_black_q <= 1'b0;
    end else if (!run) begin
      rd_en_q <= 1'b0;
      word_valid_q <= 1'b0;
      word_black_q <= 1'b0;
      word_last_q <= 1'b0;
      ev_black_q <= 1'b0;
    end else begin
      rd_en_q <= issue && word_ok;
      word_valid_q <= issue;
      word_black_q <= issue && !word_ok;
      word_last_q <= issue && container_last;
      ev_black_q <= issue && container_first && !slot_received;
      if (issue) begin
        rd_addr_q <= {slot_q, word_q};
      end
    end
  end

  assign rd_en = rd_en_q;
  assign rd_addr = rd_addr_q;
  assign word_valid = word_valid_q;
  assign word_black = word_black_q;
  assign loaded = loaded_q;
  assign ev_black = ev_black_q;

  // Finished containers are counted once the last word's read has been
  // sampled. The count is never loaded and only the domain reset clears it.
  logic       finish_q;
  logic [7:0] count_q;
  logic [7:0] count_gray_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_q <= 1'b0;
      count_q <= '0;
      count_gray_q <= '0;
    end else begin
      finish_q <= word_last_q;
      count_q <= count_q + {7'd0, finish_q};
      count_gray_q <= count_q ^ (count_q >> 1);
    end
  end

  assign read_count_gray = count_gray_q;

endmodule
