// Binds the SRAM edge counter into every SRAM wrapper
bind sram_256x32 sram_probe u_sram_probe (
  .clk (u_macro.A_CLK),
  .men (u_macro.A_MEN),
  .wen (u_macro.A_WEN),
  .ren (u_macro.A_REN)
);
