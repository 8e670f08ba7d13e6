// Binds the SRAM edge counter into every SRAM wrapper
bind sram_256x32 sram_probe u_sram_probe (
  .clk    (clk),
  .enable (enable),
  .write  (write)
);
