// Functional model of sg13g2_slgcp_1, which the Liberty file gives no function
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  // enable latch, open while CLK is low
  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = enable & CLK;

endmodule
