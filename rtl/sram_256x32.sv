// Single-port 256x32 SRAM wrapper

module sram_256x32 #(
  parameter bit HOST_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic        load_frame,
  input  logic        load_host,
  output logic [31:0] frame_data,
  output logic [31:0] host_data
);

  logic [31:0] macro_data;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture read data at the macro's pins
  // The capture registers are clock gated, so that no enable mux adds to the
  // macro's long read path.
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (load_frame),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_data <= macro_data;
  end

  if (HOST_PORT) begin : g_host
    logic host_clk;

    clock_gate u_host_gate (
      .clk         (clk),
      .enable      (load_host),
      .test_enable (test_enable),
      .gated_clk   (host_clk)
    );

    always_ff @(posedge host_clk) begin
      host_data <= macro_data;
    end
  end else begin : g_no_host
    assign host_data = 32'd0;
  end

endmodule
