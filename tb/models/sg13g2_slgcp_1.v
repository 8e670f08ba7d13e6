// Clock gate cell model

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latch;

  // Hold the enable while the clock is high
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
