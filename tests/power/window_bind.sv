// Binds the power window probe into the top-level bench, on the block's ports
bind feldspar_bf_tb window_probe u_window_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .hclk       (hclk),
  .hresetn    (hresetn),
  .smp_valid  (smp_valid),
  .smp_ready  (smp_ready),
  .smp_first  (smp_first),
  .beam_valid (beam_valid),
  .beam_ready (beam_ready),
  .beam_first (beam_first),
  .beam_last  (beam_last),
  .hsel       (hsel),
  .haddr      (haddr),
  .htrans     (htrans),
  .hwrite     (hwrite),
  .hwdata     (hwdata),
  .hready     (hready)
);
