// Sync timing and container order check of one panel output
`timescale 1ns/1ps

module sr_display_check
  import drx_tb_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic [23:0] rgb,
  input  logic        hsync,
  input  logic        vsync,
  input  logic        de
);

  localparam int P = STREAM == 0 ? 32 : 16;
  localparam int MAX_PIXELS = 4096;

  // timing, set by the bench
  int h_active = 1920;
  int h_total = 2200;
  int hs_start = 2008;
  int hs_end = 2052;
  int v_active = 1;
  int v_total = 2;
  int vs_start = 1;
  int vs_end = 2;

  // control from the bench
  bit suspend = 1'b0;
  bit allow_break = 1'b0;

  // results
  int      glitches = 0;
  int      frames = 0;
  int      lost = 0;
  int      duplicated = 0;
  int      skipped = 0;
  int      corrupt = 0;
  int      misaligned = 0;
  int      starts = 0;
  int      shown = 0;
  int      black = 0;
  int      breaks = 0;
  bit      showing = 1'b0;
  bit      locked = 1'b0;
  realtime resume_time = -1.0;
  realtime first_problem = -1.0;
  string   first_text = "";

  int          x;
  int          y;
  logic        previous_vsync = 1'b0;
  logic [23:0] pixels [MAX_PIXELS];
  logic [15:0] last_seq;

  function automatic void problem(string text);
    if (first_problem < 0.0) begin
      first_problem = $realtime;
      first_text = text;
    end
    if (glitches + lost + duplicated + skipped + corrupt + misaligned < 6)
      $display("%t panel %s: %s", $realtime, stream_name(STREAM), text);
  endfunction

  function automatic void take_container(bit is_black, logic [15:0] seq, bit top);
    if (is_black) begin
      black++;
      if (showing) begin
        if (allow_break) begin
          showing = 1'b0;
          breaks++;
        end
        else begin
          lost++;
          problem($sformatf("black container after %04h while the stream runs", last_seq));
        end
      end
      return;
    end
    shown++;
    if (!showing) begin
      if (!(top && stop_restart_tb.tx.is_frame_start(STREAM, seq))) begin
        misaligned++;
        problem($sformatf("stream starts at %04h, not a frame start at the frame top", seq));
      end
      showing = 1'b1;
      starts++;
      if (allow_break) begin
        allow_break = 1'b0;
        resume_time = $realtime;
      end
    end else begin
      logic [15:0] step = seq - last_seq;
      if (step == 16'd0 || step >= 16'h8000) begin
        duplicated++;
        problem($sformatf("container %04h follows %04h", seq, last_seq));
      end else if (step != 16'd1) begin
        skipped += step - 1;
        problem($sformatf("%0d containers skipped after %04h", step - 1, last_seq));
      end
      if (top && !stop_restart_tb.tx.is_frame_start(STREAM, seq)) begin
        misaligned++;
        problem($sformatf("frame top shows %04h, not a frame start", seq));
      end
    end
    last_seq = seq;
  endfunction

  // rebuild the line's word stream and check it container by container
  function automatic void take_line();
    int          count = h_active * 3 / 4;
    logic [31:0] words [$];
    for (int w = 0; w < count; w++) begin
      logic [31:0] word;
      for (int b = 0; b < 4; b++) begin
        int byte_index = 4 * w + b;
        logic [23:0] pixel = pixels[byte_index / 3];
        word[31 - 8 * b -: 8] = pixel[23 - 8 * (byte_index % 3) -: 8];
      end
      words.push_back(word);
    end
    for (int k = 0; k < count / P; k++) begin
      bit          all_zero = 1'b1;
      logic [15:0] seq;
      for (int j = 0; j < P; j++) if (words[k * P + j] !== 32'h0) all_zero = 1'b0;
      seq = 16'(seq_of_word0(STREAM, words[k * P]));
      if (!all_zero) begin
        for (int j = 0; j < P; j++)
          if (words[k * P + j] !== pixel_word(STREAM, seq, j)) begin
            corrupt++;
            problem($sformatf("container %04h word %0d reads %08h", seq, j, words[k * P + j]));
            break;
          end
      end
      take_container(all_zero, seq, y == 0 && k == 0);
    end
  endfunction

  // The bench suspends the check while the panel's own clock is stopped.
  always @(posedge suspend) begin
    locked = 1'b0;
    showing = 1'b0;
  end

  always @(posedge clk) begin
    if (!suspend) begin
      if (!locked && vsync === 1'b1 && previous_vsync === 1'b0) begin
        locked = 1'b1;
        x = 0;
        y = vs_start;
      end
      if (vsync === 1'b1 && previous_vsync === 1'b0) frames++;
      if (locked) begin
        automatic bit want_de = x < h_active && y < v_active;
        automatic bit want_hsync = x >= hs_start && x < hs_end;
        automatic bit want_vsync = y >= vs_start && y < vs_end;
        if (de !== want_de || hsync !== want_hsync || vsync !== want_vsync) begin
          glitches++;
          problem($sformatf("at x %0d y %0d de/hsync/vsync %b%b%b, expected %b%b%b",
                            x, y, de, hsync, vsync, want_de, want_hsync, want_vsync));
          locked = 1'b0;
        end else begin
          if (de === 1'b1) pixels[x] = rgb;
          if (want_de && x == h_active - 1) take_line();
          x++;
          if (x == h_total) begin
            x = 0;
            y = (y + 1) % v_total;
          end
        end
      end
    end
    previous_vsync = vsync;
  end

endmodule
