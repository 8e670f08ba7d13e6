// Behavioural clock gate cell

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_gate;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      open_gate = GATE || SCE;
    end
  end

  assign GCLK = CLK && open_gate;

endmodule
