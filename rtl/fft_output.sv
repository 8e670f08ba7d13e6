// Transform output rounding

module fft_output #(
  parameter int IN_WIDTH = 22
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       hold,
  input  logic                       in_valid,
  input  logic signed [IN_WIDTH-1:0] in_i,
  input  logic signed [IN_WIDTH-1:0] in_q,
  output logic                       out_valid,
  output logic [15:0]                out_i,
  output logic [15:0]                out_q
);

  localparam int ROUND_WIDTH = IN_WIDTH + 1;
  localparam logic signed [ROUND_WIDTH-1:0] HALF_UNIT = ROUND_WIDTH'(16);
  localparam logic signed [ROUND_WIDTH-1:0] HIGHEST   = ROUND_WIDTH'(32767);
  localparam logic signed [ROUND_WIDTH-1:0] LOWEST    = -ROUND_WIDTH'(32768);

  logic load;
  logic out_clk;

  // Round by 2^5 and clamp to 16 bits
  function automatic logic [15:0] round_saturate(input logic signed [IN_WIDTH-1:0] value);
    logic signed [ROUND_WIDTH-1:0] rounded;
    rounded = (ROUND_WIDTH'(value) + HALF_UNIT) >>> 5;
    if (rounded > HIGHEST) begin
      return 16'h7fff;
    end
    if (rounded < LOWEST) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  assign load = !hold && in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= in_valid;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_i <= round_saturate(in_i);
    out_q <= round_saturate(in_q);
  end

endmodule
