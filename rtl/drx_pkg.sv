package drx_pkg;

  // retry window and container sizes
  localparam int W = 64;
  localparam int SLOT_BITS = 6;
  localparam int P_A = 32;
  localparam int P_B = 16;
  localparam int SEQ_BITS = 16;

  // link constants
  localparam logic [63:0] SYNC_MARKER = 64'h1ACF_FC1D_E4A7_C58B;
  localparam logic [15:0] UPLINK_HEADER = 16'hA5C3;
  localparam logic [7:0] POINTER_TAG = 8'hB7;
  localparam logic [3:0] CONTAINER_TAG = 4'hA;

  typedef enum logic [1:0] {
    STREAM_DOWN = 2'd0,
    STREAM_WAITING = 2'd1,
    STREAM_RUNNING = 2'd2
  } stream_state_t;

endpackage
