// Container parser of the decoded burst.
// Header and pointer checks run one stage after the input register, and a
// state machine delineates the data area from a codeword pointer and then by
// container length. Accepted containers are written to their FIFO slot as they
// pass, while each CRC-32 result waits in a short queue until the last word of
// its codeword shows that the codeword was good, and only then is it marked.
module container_parser
  import drx_pkg::*;
#(
  localparam int A_INDEX_BITS = $clog2(P_A),
  localparam int B_INDEX_BITS = $clog2(P_B)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               dec_valid,
  input  logic [31:0]                        dec_data,
  input  logic                               dec_first,
  input  logic                               dec_last,
  input  logic [4:0]                         dec_number,
  input  logic                               dec_bad,
  input  logic [2:0]                         dec_fixed,
  input  logic                               marker_found,
  output logic                               hdr_valid,
  output logic [15:0]                        hdr_first_a,
  output logic [7:0]                         hdr_count_a,
  output logic [15:0]                        hdr_first_b,
  output logic [7:0]                         hdr_count_b,
  output logic                               burst_done,
  output logic                               q_valid_a,
  output logic [15:0]                        q_seq_a,
  output logic                               q_frame_start_a,
  input  logic                               q_accept_a,
  output logic                               q_valid_b,
  output logic [15:0]                        q_seq_b,
  output logic                               q_frame_start_b,
  input  logic                               q_accept_b,
  output logic                               mark_valid_a,
  output logic [15:0]                        mark_seq_a,
  output logic                               mark_valid_b,
  output logic [15:0]                        mark_seq_b,
  output logic                               wr_en_a,
  output logic [SLOT_BITS+A_INDEX_BITS-1:0]  wr_addr_a,
  output logic [31:0]                        wr_data_a,
  output logic                               wr_en_b,
  output logic [SLOT_BITS+B_INDEX_BITS-1:0]  wr_addr_b,
  output logic [31:0]                        wr_data_b,
  output logic                               ev_crc_error
);

  localparam int LAST_CODEWORD = 30;
  localparam int LAST_AREA_WORD = 57;
  localparam int POINTER_NONE = 63;
  localparam int QUEUE_BITS = 3;
  localparam int QUEUE_DEPTH = 2 ** QUEUE_BITS;

  // A container must end by word 57 of the last codeword, as the transmitter
  // never lets one cross the burst end; a later header is treated as invalid.
  localparam int LAST_START_A = LAST_AREA_WORD + 1 - (P_A + 2);
  localparam int LAST_START_B = LAST_AREA_WORD + 1 - (P_B + 2);

  typedef enum logic [2:0] {
    PARSE_LOST,
    PARSE_SF_HEADER0,
    PARSE_SF_HEADER1,
    PARSE_HEADER,
    PARSE_BODY
  } parse_state_t;

  // input register
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        in_first_q;
  logic        in_last_q;
  logic [4:0]  in_number_q;
  logic        in_bad_q;
  logic [5:0]  in_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
      in_first_q <= 1'b0;
      in_last_q <= 1'b0;
      in_number_q <= '0;
      in_bad_q <= 1'b0;
      in_index_q <= '0;
    end else begin
      in_valid_q <= dec_valid;
      if (dec_valid) begin
        in_data_q <= dec_data;
        in_first_q <= dec_first;
        in_last_q <= dec_last;
        in_number_q <= dec_number;
        in_bad_q <= dec_bad;
        in_index_q <= dec_first ? 6'd0 : in_index_q + 6'd1;
      end
    end
  end

  // pointer and header checks
  logic [7:0] field_crc;
  logic       crc8_match;
  logic [5:0] in_offset;
  logic       offset_legal;
  logic       pointer_usable;
  logic       fits;
  logic       header_ok;

  crc8_header u_crc8 (
    .fields(in_data_q[31:8]),
    .crc(field_crc)
  );

  assign crc8_match = field_crc == in_data_q[7:0];
  assign in_offset = in_data_q[13:8];

  // The pointer of codeword 0 gives the first container header, after the
  // two superframe header words, so offsets 0 and 1 are unusable there.
  assign offset_legal = in_offset != 6'(POINTER_NONE) && in_offset <= 6'(LAST_AREA_WORD - 1) && (in_number_q != '0 || in_offset >= 6'd2);
  assign pointer_usable = in_data_q[31:24] == POINTER_TAG && in_data_q[23:14] == '0 && crc8_match && offset_legal;

  assign fits = in_number_q != 5'(LAST_CODEWORD) || in_index_q <= (in_data_q[27] ? 6'(LAST_START_B) : 6'(LAST_START_A));
  assign header_ok = in_data_q[31:28] == CONTAINER_TAG && in_data_q[25:24] == '0 && crc8_match && fits;

  // checked word
  logic        word_valid_q;
  logic [31:0] word_data_q;
  logic        word_first_q;
  logic        word_last_q;
  logic [4:0]  word_number_q;
  logic        word_bad_q;
  logic [5:0]  word_index_q;
  logic        pointer_usable_q;
  logic        header_ok_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_data_q <= '0;
      word_first_q <= 1'b0;
      word_last_q <= 1'b0;
      word_number_q <= '0;
      word_bad_q <= 1'b0;
      word_index_q <= '0;
      pointer_usable_q <= 1'b0;
      header_ok_q <= 1'b0;
    end else begin
      word_valid_q <= in_valid_q;
      if (in_valid_q) begin
        word_data_q <= in_data_q;
        word_first_q <= in_first_q;
        word_last_q <= in_last_q;
        word_number_q <= in_number_q;
        word_bad_q <= in_bad_q;
        word_index_q <= in_index_q;
        pointer_usable_q <= pointer_usable;
        header_ok_q <= header_ok;
      end
    end
  end

  // delineation
  parse_state_t state_q;
  parse_state_t current;
  logic         resume_armed_q;
  logic [5:0]   resume_index_q;
  logic         body_stream_q;
  logic [15:0]  body_seq_q;
  logic [5:0]   count_q;

  logic         data_word;
  logic         bad_end;
  logic         codeword_end;
  logic         resume_hit;
  logic         at_header;
  logic         container_start;
  logic         in_body;
  logic [5:0]   payload_words;
  logic         at_payload;
  logic         at_check;

  assign data_word = word_valid_q & ~word_first_q;
  assign bad_end = data_word & word_last_q & word_bad_q;
  assign codeword_end = data_word & word_last_q;
  assign resume_hit = data_word & resume_armed_q & (word_index_q == resume_index_q);
  assign current = resume_hit ? PARSE_HEADER : state_q;
  assign at_header = data_word & (current == PARSE_HEADER);
  assign container_start = at_header & header_ok_q & ~bad_end;
  assign in_body = data_word & (current == PARSE_BODY);
  assign payload_words = body_stream_q ? 6'(P_B) : 6'(P_A);
  assign at_payload = in_body & (count_q != payload_words);
  assign at_check = in_body & (count_q == payload_words);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= PARSE_LOST;
      resume_armed_q <= 1'b0;
      resume_index_q <= '0;
    end else if (word_valid_q) begin
      if (word_first_q) begin
        if (word_number_q == '0) begin
          state_q <= PARSE_SF_HEADER0;
          resume_armed_q <= pointer_usable_q;
          resume_index_q <= word_data_q[13:8] + 6'd1;
        end else if (state_q == PARSE_LOST) begin
          resume_armed_q <= pointer_usable_q;
          resume_index_q <= word_data_q[13:8] + 6'd1;
        end
      end else begin
        if (resume_hit) begin
          resume_armed_q <= 1'b0;
        end
        case (current)
          PARSE_SF_HEADER0: state_q <= PARSE_SF_HEADER1;
          PARSE_SF_HEADER1: state_q <= PARSE_LOST;
          PARSE_HEADER: state_q <= header_ok_q ? PARSE_BODY : PARSE_LOST;
          PARSE_BODY: state_q <= at_check ? PARSE_HEADER : PARSE_BODY;
          default: state_q <= PARSE_LOST;
        endcase

        // A bad codeword drops whatever touches it, and the burst end
        // closes the parse.
        if (word_last_q && (word_bad_q || word_number_q == 5'(LAST_CODEWORD))) begin
          state_q <= PARSE_LOST;
          resume_armed_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_stream_q <= 1'b0;
      body_seq_q <= '0;
      count_q <= '0;
    end else if (container_start) begin
      body_stream_q <= word_data_q[27];
      body_seq_q <= word_data_q[23:8];
      count_q <= '0;
    end else if (at_payload) begin
      count_q <= count_q + 6'd1;
    end
  end

  // CRC-32 over header and payload
  logic [31:0] crc_q;
  logic [31:0] crc_in;
  logic [31:0] crc_next;
  logic        crc_good;

  assign crc_in = at_header ? 32'hFFFF_FFFF : crc_q;

  crc32_word u_crc32 (
    .crc_in(crc_in),
    .data(word_data_q),
    .crc_out(crc_next)
  );

  assign crc_good = word_data_q == ~crc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= '0;
    end else if (data_word) begin
      crc_q <= crc_next;
    end
  end

  // Superframe header. Its fields are held from codeword 0, and the trackers
  // take it at the end of the last codeword if codeword 0 was good and the
  // burst is known to be real: its marker was found at its place, or one of
  // its containers has passed its CRC-32 in a good codeword. Noise decoded at
  // a missed marker practically never passes a container's CRC-8 and CRC-32,
  // while a burst whose marker alone was hit keeps its header. The link front
  // changes marker_found only when the next burst starts, about 1,900 cycles
  // after codeword 0 of this one has left the decoder, so the flag is taken
  // at codeword 0's end, where it is always that of the burst being parsed.
  logic        hdr_good_q;
  logic        hdr_marker_q;
  logic        pass_pending_q;
  logic        burst_pass_q;
  logic        crc_pass;
  logic [15:0] hdr_first_a_q;
  logic [7:0]  hdr_count_a_q;
  logic [15:0] hdr_first_b_q;
  logic [7:0]  hdr_count_b_q;

  assign crc_pass = at_check & crc_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_good_q <= 1'b0;
      hdr_marker_q <= 1'b0;
      pass_pending_q <= 1'b0;
      burst_pass_q <= 1'b0;
      hdr_first_a_q <= '0;
      hdr_count_a_q <= '0;
      hdr_first_b_q <= '0;
      hdr_count_b_q <= '0;
    end else begin
      if (word_valid_q && word_first_q && word_number_q == '0) begin
        // first word of a burst
        hdr_good_q <= 1'b0;
        pass_pending_q <= 1'b0;
        burst_pass_q <= 1'b0;
      end else if (codeword_end) begin
        // A pass counts once the codeword that holds the CRC word is good.
        pass_pending_q <= 1'b0;
        if (!word_bad_q && (pass_pending_q || crc_pass)) begin
          burst_pass_q <= 1'b1;
        end
        if (word_number_q == '0) begin
          hdr_good_q <= ~word_bad_q;
          hdr_marker_q <= marker_found;
        end
      end else if (crc_pass) begin
        pass_pending_q <= 1'b1;
      end
      if (data_word && current == PARSE_SF_HEADER0) begin
        hdr_count_a_q <= word_data_q[15:8];
        hdr_count_b_q <= word_data_q[7:0];
      end
      if (data_word && current == PARSE_SF_HEADER1) begin
        hdr_first_a_q <= word_data_q[31:16];
        hdr_first_b_q <= word_data_q[15:0];
      end
    end
  end

  // tracker query
  logic        query_a_q;
  logic        query_b_q;
  logic [15:0] query_seq_q;
  logic        query_frame_start_q;
  logic        accept_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_a_q <= 1'b0;
      query_b_q <= 1'b0;
      query_seq_q <= '0;
      query_frame_start_q <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      query_a_q <= container_start & ~word_data_q[27];
      query_b_q <= container_start & word_data_q[27];
      if (container_start) begin
        query_seq_q <= word_data_q[23:8];
        query_frame_start_q <= word_data_q[26];
      end
      if (query_a_q || query_b_q) begin
        accept_q <= (query_a_q & q_accept_a) | (query_b_q & q_accept_b);
      end
    end
  end

  // FIFO write, two stages behind the parse so that the answer is known
  logic                    payload_valid_q;
  logic                    payload_stream_q;
  logic [SLOT_BITS-1:0]    payload_slot_q;
  logic [A_INDEX_BITS-1:0] payload_index_q;
  logic [31:0]             payload_data_q;
  logic                    write_a_q;
  logic                    write_b_q;
  logic [SLOT_BITS-1:0]    write_slot_q;
  logic [A_INDEX_BITS-1:0] write_index_q;
  logic [31:0]             write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_valid_q <= 1'b0;
      payload_stream_q <= 1'b0;
      payload_slot_q <= '0;
      payload_index_q <= '0;
      payload_data_q <= '0;
      write_a_q <= 1'b0;
      write_b_q <= 1'b0;
      write_slot_q <= '0;
      write_index_q <= '0;
      write_data_q <= '0;
    end else begin
      payload_valid_q <= at_payload;
      if (at_payload) begin
        payload_stream_q <= body_stream_q;
        payload_slot_q <= body_seq_q[SLOT_BITS-1:0];
        payload_index_q <= count_q[A_INDEX_BITS-1:0];
        payload_data_q <= word_data_q;
      end
      write_a_q <= payload_valid_q & accept_q & ~payload_stream_q;
      write_b_q <= payload_valid_q & accept_q & payload_stream_q;
      if (payload_valid_q) begin
        write_slot_q <= payload_slot_q;
        write_index_q <= payload_index_q;
        write_data_q <= payload_data_q;
      end
    end
  end

  // check results held until the codeword's end
  logic [QUEUE_BITS-1:0] write_ptr_q;
  logic [QUEUE_BITS-1:0] release_ptr_q;
  logic [QUEUE_BITS-1:0] read_ptr_q;
  logic [QUEUE_BITS-1:0] write_ptr_next;
  logic                  entry_stream_q [QUEUE_DEPTH];
  logic [15:0]           entry_seq_q [QUEUE_DEPTH];
  logic                  entry_crc_ok_q [QUEUE_DEPTH];
  logic                  entry_accepted_q [QUEUE_DEPTH];
  logic                  push;
  logic                  pop;

  assign push = at_check & ~bad_end & (accept_q | ~crc_good);
  assign write_ptr_next = write_ptr_q + QUEUE_BITS'(push);
  assign pop = read_ptr_q != release_ptr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_stream_q[i] <= 1'b0;
        entry_seq_q[i] <= '0;
        entry_crc_ok_q[i] <= 1'b0;
        entry_accepted_q[i] <= 1'b0;
      end
    end else if (push) begin
      entry_stream_q[write_ptr_q] <= body_stream_q;
      entry_seq_q[write_ptr_q] <= body_seq_q;
      entry_crc_ok_q[write_ptr_q] <= crc_good;
      entry_accepted_q[write_ptr_q] <= accept_q;
    end
  end

  // At a bad codeword's end the unreleased entries are dropped by pulling
  // the write pointer back, and at a good end they are all released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      release_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      write_ptr_q <= bad_end ? release_ptr_q : write_ptr_next;
      if (codeword_end && !word_bad_q) begin
        release_ptr_q <= write_ptr_next;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + QUEUE_BITS'(1);
      end
    end
  end

  // marks, errors and burst end
  logic        mark_a_q;
  logic        mark_b_q;
  logic [15:0] mark_seq_q;
  logic        crc_error_q;
  logic        done_pending_q;
  logic        burst_done_q;
  logic        head_stream;
  logic        head_good;
  logic        queue_empty;

  assign head_stream = entry_stream_q[read_ptr_q];
  assign head_good = entry_crc_ok_q[read_ptr_q] & entry_accepted_q[read_ptr_q];
  assign queue_empty = read_ptr_q == write_ptr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_a_q <= 1'b0;
      mark_b_q <= 1'b0;
      mark_seq_q <= '0;
      crc_error_q <= 1'b0;
      done_pending_q <= 1'b0;
      burst_done_q <= 1'b0;
    end else begin
      mark_a_q <= pop & head_good & ~head_stream;
      mark_b_q <= pop & head_good & head_stream;
      if (pop) begin
        mark_seq_q <= entry_seq_q[read_ptr_q];
      end
      crc_error_q <= pop & ~entry_crc_ok_q[read_ptr_q];
      burst_done_q <= done_pending_q & queue_empty;
      if (codeword_end && word_number_q == 5'(LAST_CODEWORD)) begin
        done_pending_q <= 1'b1;
      end else if (queue_empty) begin
        done_pending_q <= 1'b0;
      end
    end
  end

  // at the last codeword's end, with a pass in that codeword counted, two
  // cycles or more before burst_done_q, so the trackers have compared the
  // header's end with their windows when the burst is reported done
  assign hdr_valid = codeword_end & (word_number_q == 5'(LAST_CODEWORD)) & hdr_good_q
                   & (hdr_marker_q | burst_pass_q | (~word_bad_q & (pass_pending_q | crc_pass)));
  assign hdr_first_a = hdr_first_a_q;
  assign hdr_count_a = hdr_count_a_q;
  assign hdr_first_b = hdr_first_b_q;
  assign hdr_count_b = hdr_count_b_q;
  assign burst_done = burst_done_q;
  assign q_valid_a = query_a_q;
  assign q_seq_a = query_seq_q;
  assign q_frame_start_a = query_frame_start_q;
  assign q_valid_b = query_b_q;
  assign q_seq_b = query_seq_q;
  assign q_frame_start_b = query_frame_start_q;
  assign mark_valid_a = mark_a_q;
  assign mark_seq_a = mark_seq_q;
  assign mark_valid_b = mark_b_q;
  assign mark_seq_b = mark_seq_q;
  assign wr_en_a = write_a_q;
  assign wr_addr_a = {write_slot_q, write_index_q[A_INDEX_BITS-1:0]};
  assign wr_data_a = write_data_q;
  assign wr_en_b = write_b_q;
  assign wr_addr_b = {write_slot_q, write_index_q[B_INDEX_BITS-1:0]};
  assign wr_data_b = write_data_q;
  assign ev_crc_error = crc_error_q;

endmodule
