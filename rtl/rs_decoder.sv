// Latency D = 84 cycles, data word j in to data word j out
//
// Reed-Solomon RS(240,232) decoder for the downlink codewords. Syndromes are
// accumulated as the words arrive and written to the delay buffer, the key
// equation is solved in eight cycles, and a fast root count decides whether the
// codeword can be corrected before its first data word is read back. A second,
// four-symbol Chien search with Forney values then corrects the data words as
// they leave the buffer, and the parity words are dropped.
module rs_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [4:0]  in_number,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic [4:0]  out_number,
  output logic        out_bad,
  output logic [2:0]  out_fixed
);

  localparam int DATA_WORDS = 58;
  localparam logic [4:0] ROOT_PREPARE_PHASE = 5'd8;
  localparam logic [4:0] ROOT_START_PHASE = 5'd9;
  localparam logic [4:0] FIX_PREPARE_PHASE = 5'd19;
  localparam logic [4:0] FIX_START_PHASE = 5'd20;

  // Word j is written in cycle j+1 and read back in cycle j+81, so the read
  // address trails the free-running write address by this distance.
  localparam logic [7:0] READ_DISTANCE = 8'd79;

  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        in_first_q;
  logic        in_last_q;
  logic [4:0]  in_number_q;

  logic        syndrome_done;
  logic [7:0][7:0] syndrome;
  logic [4:0]  syndrome_number_q;
  logic [4:0]  key_number_q;
  logic [4:0]  phase_q;
  logic        root_prepare_q;
  logic        root_start_q;
  logic        fix_prepare_q;
  logic        fix_start_q;

  logic [4:0][7:0] locator;
  logic [3:0][7:0] evaluator;
  logic [3:0]  length;
  logic        uncorrectable;
  logic [2:0]  error_count;
  logic        correction_valid;
  logic [31:0] correction;

  logic [7:0]  write_address_q;
  logic        read_active_q;
  logic [5:0]  read_word_q;
  logic [7:0]  read_address_q;
  logic [4:0]  read_number_q;
  logic [31:0] read_data;

  logic        memory_valid_q;
  logic        memory_first_q;
  logic        memory_last_q;
  logic [4:0]  memory_number_q;
  logic        buffer_valid_q;
  logic        buffer_first_q;
  logic        buffer_last_q;
  logic [4:0]  buffer_number_q;
  logic [31:0] buffer_data_q;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
      in_first_q <= 1'b0;
      in_last_q <= 1'b0;
      in_number_q <= '0;
    end else begin
      in_valid_q <= in_valid;
      if (in_valid) begin
        in_data_q <= in_data;
        in_first_q <= in_first;
        in_last_q <= in_last;
        in_number_q <= in_number;
      end
    end
  end

  // syndromes
  rs_syndrome u_syndrome (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid_q),
    .in_data(in_data_q),
    .in_first(in_first_q),
    .in_last(in_last_q),
    .done(syndrome_done),
    .syndrome(syndrome)
  );

  // codeword timing after the syndromes, stage starts decoded one cycle early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_number_q <= '0;
      key_number_q <= '0;
      phase_q <= '0;
      root_prepare_q <= 1'b0;
      root_start_q <= 1'b0;
      fix_prepare_q <= 1'b0;
      fix_start_q <= 1'b0;
    end else begin
      if (in_valid_q & in_first_q) begin
        syndrome_number_q <= in_number_q;
      end
      if (syndrome_done) begin
        key_number_q <= syndrome_number_q;
        phase_q <= 5'd1;
      end else if (phase_q == FIX_START_PHASE) begin
        phase_q <= '0;
      end else if (phase_q != 5'd0) begin
        phase_q <= phase_q + 5'd1;
      end
      root_prepare_q <= (phase_q == ROOT_PREPARE_PHASE - 5'd1);
      root_start_q <= (phase_q == ROOT_START_PHASE - 5'd1);
      fix_prepare_q <= (phase_q == FIX_PREPARE_PHASE - 5'd1);
      fix_start_q <= (phase_q == FIX_START_PHASE - 5'd1);
    end
  end

  // key equation
  rs_key_equation u_key_equation (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prepare(in_valid & in_last),
    .load(syndrome_done),
    .syndrome(syndrome),
    .locator(locator),
    .evaluator(evaluator),
    .length(length)
  );

  // correctability
  rs_root_count u_root_count (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prepare(root_prepare_q),
    .start(root_start_q),
    .locator(locator),
    .length(length),
    .uncorrectable(uncorrectable),
    .error_count(error_count)
  );

  // error values in output order
  rs_chien_forney u_chien_forney (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prepare(fix_prepare_q),
    .start(fix_start_q),
    .locator(locator),
    .evaluator(evaluator),
    .correction_valid(correction_valid),
    .correction(correction)
  );

  // delay buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      read_active_q <= 1'b0;
      read_word_q <= '0;
      read_address_q <= '0;
      read_number_q <= '0;
    end else begin
      write_address_q <= write_address_q + 8'd1;
      if (fix_start_q) begin
        read_active_q <= 1'b1;
        read_word_q <= '0;
        read_address_q <= write_address_q - READ_DISTANCE;
        read_number_q <= key_number_q;
      end else if (read_active_q) begin
        read_active_q <= (read_word_q != 6'(DATA_WORDS - 1));
        read_word_q <= read_word_q + 6'd1;
        read_address_q <= read_address_q + 8'd1;
      end
    end
  end

  sram_2p_256x32 u_delay (
    .wr_clk(clk),
    .wr_en(in_valid_q),
    .wr_addr(write_address_q),
    .wr_data(in_data_q),
    .rd_clk(clk),
    .rd_en(read_active_q),
    .rd_addr(read_address_q),
    .rd_data(read_data)
  );

  // read pipeline, the macro output is registered before use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_valid_q <= 1'b0;
      memory_first_q <= 1'b0;
      memory_last_q <= 1'b0;
      memory_number_q <= '0;
      buffer_valid_q <= 1'b0;
      buffer_first_q <= 1'b0;
      buffer_last_q <= 1'b0;
      buffer_number_q <= '0;
      buffer_data_q <= '0;
    end else begin
      memory_valid_q <= read_active_q;
      memory_first_q <= read_active_q & (read_word_q == 6'd0);
      memory_last_q <= read_active_q & (read_word_q == 6'(DATA_WORDS - 1));
      memory_number_q <= read_number_q;
      buffer_valid_q <= memory_valid_q;
      buffer_first_q <= memory_first_q;
      buffer_last_q <= memory_last_q;
      buffer_number_q <= memory_number_q;
      if (memory_valid_q) begin
        buffer_data_q <= read_data;
      end
    end
  end

  // corrected output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_number <= '0;
      out_bad <= 1'b0;
      out_fixed <= '0;
    end else begin
      out_valid <= buffer_valid_q;
      out_data <= buffer_data_q ^ ((correction_valid & ~uncorrectable) ? correction : 32'h0);
      out_first <= buffer_first_q;
      out_last <= buffer_last_q;
      out_number <= buffer_number_q;
      out_bad <= buffer_last_q & uncorrectable;
      out_fixed <= (buffer_last_q & ~uncorrectable) ? error_count : 3'd0;
    end
  end

endmodule
