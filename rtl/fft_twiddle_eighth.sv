// Eighth-turn twiddle multiplier

module fft_twiddle_eighth #(
  parameter int IN_WIDTH  = 21,
  parameter int OUT_WIDTH = 21
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        hold,
  input  logic                        in_valid,
  input  logic signed [IN_WIDTH-1:0]  in_i,
  input  logic signed [IN_WIDTH-1:0]  in_q,
  output logic                        out_valid,
  output logic signed [OUT_WIDTH-1:0] out_i,
  output logic signed [OUT_WIDTH-1:0] out_q,
  output logic                        busy
);

  localparam int PRE_WIDTH = IN_WIDTH + 1;
  localparam int LOW_WIDTH = PRE_WIDTH + 10;
  localparam int SUM_WIDTH = OUT_WIDTH + 14;
  localparam logic signed [LOW_WIDTH-1:0] HALF_UNIT  = LOW_WIDTH'(8192);
  localparam logic signed [LOW_WIDTH-1:0] SHORT_UNIT = LOW_WIDTH'(8192 + 11585);
  localparam logic signed [PRE_WIDTH-1:0] ZERO       = '0;
  localparam logic signed [LOW_WIDTH-1:0] LOW_ZERO   = '0;

  logic [2:0] position;
  logic [1:0] quarter;
  logic       accept;
  logic       pre_valid;
  logic       pre_load;
  logic       pre_clk;
  logic       part_valid;
  logic       part_load;
  logic       part_clk;
  logic       out_clk;
`ifdef FELDSPAR_164
  logic       take;
  logic       word_valid;
  logic       word_clk;
`endif

`ifdef FELDSPAR_164
  logic signed [IN_WIDTH-1:0]  word_i;
  logic signed [IN_WIDTH-1:0]  word_q;
`endif
  logic signed [PRE_WIDTH-1:0] wide_r;
  logic signed [PRE_WIDTH-1:0] wide_i;
  logic signed [PRE_WIDTH-1:0] real_a;
  logic signed [PRE_WIDTH-1:0] real_b;
  logic signed [PRE_WIDTH-1:0] imag_a;
  logic signed [PRE_WIDTH-1:0] imag_b;
  logic                        real_carry;
  logic                        imag_carry;
  logic signed [PRE_WIDTH-1:0] pre_r_next;
  logic signed [PRE_WIDTH-1:0] pre_i_next;
  logic signed [PRE_WIDTH-1:0] pre_r;
  logic signed [PRE_WIDTH-1:0] pre_i;
  logic                        pre_scaled;
  logic                        pre_short;
  logic signed [PRE_WIDTH-1:0] part_r;
  logic signed [PRE_WIDTH-1:0] part_i;
  logic signed [LOW_WIDTH-1:0] low_r_source;
  logic signed [LOW_WIDTH-1:0] low_i_source;
  logic signed [LOW_WIDTH-1:0] low_i_unit;
  logic signed [LOW_WIDTH-1:0] low_r;
  logic signed [LOW_WIDTH-1:0] low_i;
  logic                        part_scaled;

  // The rounding drops the low 14 bits of each sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_WIDTH-1:0] sum_r;
  logic signed [SUM_WIDTH-1:0] sum_i;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pick e / 4 from e = 4 p0 (p2 + 2 p1)
  assign quarter = position[0] ? {position[1], position[2]} : 2'd0;

`ifdef FELDSPAR_164
  // The position counts words as they leave the input register, so the
  // quarter belongs to the word held there.
  assign accept    = !hold && in_valid;
  assign take      = !hold && word_valid;
  assign pre_load  = !hold && pre_valid;
  assign part_load = !hold && part_valid;

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      word_valid <= 1'b0;
      pre_valid  <= 1'b0;
      part_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else if (!hold) begin
      if (word_valid) begin
        position <= position + 1'b1;
      end
      word_valid <= in_valid;
      pre_valid  <= word_valid;
      part_valid <= pre_valid;
      out_valid  <= part_valid;
    end
  end

  // Register the incoming word
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_i <= in_i;
    word_q <= in_q;
  end
`else
  assign accept    = !hold && in_valid;
  assign pre_load  = !hold && pre_valid;
  assign part_load = !hold && part_valid;

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      pre_valid  <= 1'b0;
      part_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else if (!hold) begin
      if (in_valid) begin
        position <= position + 1'b1;
      end
      pre_valid  <= in_valid;
      part_valid <= pre_valid;
      out_valid  <= part_valid;
    end
  end
`endif

  // Pre-add for W^0, W^4, W^8 and W^12
  // W^0 and W^8 pass at 16384, which the rounding returns unchanged. Each
  // pre-add takes one carry, so the W^12 imaginary part comes out one low
  // and its rounding constant adds 11585 back.
`ifdef FELDSPAR_164
  assign wide_r = PRE_WIDTH'(word_i);
  assign wide_i = PRE_WIDTH'(word_q);
`else
  assign wide_r = PRE_WIDTH'(in_i);
  assign wide_i = PRE_WIDTH'(in_q);
`endif

  always_comb begin
    case (quarter)
      2'd0:    {real_a, real_b, imag_a, imag_b} = {wide_r, ZERO, ZERO, wide_i};
      2'd1:    {real_a, real_b, imag_a, imag_b} = {wide_r, wide_i, ~wide_r, wide_i};
      2'd2:    {real_a, real_b, imag_a, imag_b} = {ZERO, wide_i, ~wide_r, ZERO};
      default: {real_a, real_b, imag_a, imag_b} = {~wide_r, wide_i, ~wide_r, ~wide_i};
    endcase
  end

  assign real_carry = quarter == 2'd3;
  assign imag_carry = quarter != 2'd0;
  assign pre_r_next = real_a + real_b + PRE_WIDTH'(real_carry);
  assign pre_i_next = imag_a + imag_b + PRE_WIDTH'(imag_carry);

`ifdef FELDSPAR_164
  clock_gate u_pre_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (pre_clk)
  );
`else
  clock_gate u_pre_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pre_clk)
  );
`endif

  always_ff @(posedge pre_clk) begin
    pre_r      <= pre_r_next;
    pre_i      <= pre_i_next;
    pre_scaled <= quarter[0];
    pre_short  <= quarter == 2'd3;
  end

  // Multiply by 321 of 11585 = 11264 + 321
  assign low_r_source = pre_scaled ? LOW_WIDTH'(pre_r) : LOW_ZERO;
  assign low_i_source = pre_scaled ? LOW_WIDTH'(pre_i) : LOW_ZERO;
  assign low_i_unit   = pre_short ? SHORT_UNIT : HALF_UNIT;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (pre_load),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_r      <= pre_r;
    part_i      <= pre_i;
    low_r       <= (low_r_source <<< 8) + (low_r_source <<< 6) + low_r_source + HALF_UNIT;
    low_i       <= (low_i_source <<< 8) + (low_i_source <<< 6) + low_i_source + low_i_unit;
    part_scaled <= pre_scaled;
  end

  // Add the 11264 part and round
  assign sum_r = (SUM_WIDTH'(part_r) <<< (part_scaled ? 13 : 14))
               + (part_scaled ? SUM_WIDTH'(part_r) <<< 11 : '0)
               + (part_scaled ? SUM_WIDTH'(part_r) <<< 10 : '0)
               + SUM_WIDTH'(low_r);
  assign sum_i = (SUM_WIDTH'(part_i) <<< (part_scaled ? 13 : 14))
               + (part_scaled ? SUM_WIDTH'(part_i) <<< 11 : '0)
               + (part_scaled ? SUM_WIDTH'(part_i) <<< 10 : '0)
               + SUM_WIDTH'(low_i);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (part_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_i <= sum_r[14 +: OUT_WIDTH];
    out_q <= sum_i[14 +: OUT_WIDTH];
  end

`ifdef FELDSPAR_164
  assign busy = word_valid || pre_valid || part_valid || out_valid;
`else
  assign busy = pre_valid || part_valid || out_valid;
`endif

endmodule
