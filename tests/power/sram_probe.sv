// Feldspar-BF SRAM edge counter for the project's own SRAM energy figures (scripts/sram_energy.py)
//
// Bound into every SRAM wrapper, it counts the rising clk edges between +window_from_ns and +window_to_ns
// by the state of the macro's A_MEN, A_WEN and A_REN pins on that edge, read at the macro's own pins, and
// prints the eight counts with the wrapper's path when the run ends.

module sram_probe (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  realtime from_ns;
  realtime to_ns;
  longint  counts [8];
  logic [2:0] state;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("window_to_ns=%f", to_ns))
      to_ns = 0.0;
    for (int k = 0; k < 8; k++)
      counts[k] = 0;
  end

  // State as A_MEN, A_WEN, A_REN
  assign state = {men === 1'b1, wen === 1'b1, ren === 1'b1};

  always @(posedge clk)
    if ($realtime >= from_ns && $realtime <= to_ns)
      counts[state] <= counts[state] + 1;

  final
    $display("SRAM %m %0d %0d %0d %0d %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3], counts[4],
             counts[5], counts[6], counts[7]);

endmodule
