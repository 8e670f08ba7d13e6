// Reset release synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic released;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (1'b1),
    .q       (released)
  );

  // Bypass in test so the port drives every reset pin
  assign sync_reset_n = test_mode ? reset_n : released;

endmodule
