// sync marker compare at the four byte rotations of a three-word window
module marker_search
  import drx_pkg::*;
(
  input  logic [95:0] window,
  input  logic [2:0]  window_valid,
  output logic [3:0]  hit
);

  // window[95:64] is the oldest word; rotation r starts at its byte r
  for (genvar r = 0; r < 4; r++) begin : g_rotation
    logic match;
    logic covered;

    assign match = window[95 - 8 * r -: 64] == SYNC_MARKER;
    assign covered = window_valid[2] & window_valid[1] & (r == 0 || window_valid[0]);
    assign hit[r] = match & covered;
  end

endmodule
