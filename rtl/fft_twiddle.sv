// General twiddle multiplier

module fft_twiddle #(
  parameter int IN_WIDTH  = 18,
  parameter int OUT_WIDTH = 19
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

  localparam int PART_WIDTH = IN_WIDTH + 9;
  localparam int SUM_WIDTH  = OUT_WIDTH + 14;
  localparam logic signed [SUM_WIDTH-1:0] HALF_UNIT = SUM_WIDTH'(8192);

  logic [4:0]         position;
  logic [4:0]         next_position;
  logic [4:0]         next_exponent;
  logic signed [15:0] next_real;
  logic signed [15:0] next_imag;
  logic signed [15:0] coef_imag;
  logic signed [15:0] coef_sum;
  logic signed [15:0] coef_difference;
  logic               accept;
  logic               part_valid;
  logic               part_clk;
  logic               out_load;
  logic               out_clk;
`ifdef FELDSPAR_164
  logic               take;
  logic               word_valid;
  logic               word_clk;
`endif

`ifdef FELDSPAR_164
  logic signed [IN_WIDTH-1:0]   word_i;
  logic signed [IN_WIDTH-1:0]   word_q;
`endif
  logic signed [PART_WIDTH-1:0] wide_r;
  logic signed [PART_WIDTH-1:0] wide_i;
  logic signed [PART_WIDTH-1:0] wide_sum;
  logic signed [PART_WIDTH-1:0] real_low;
  logic signed [PART_WIDTH-1:0] real_high;
  logic signed [PART_WIDTH-1:0] imag_low;
  logic signed [PART_WIDTH-1:0] imag_high;
  logic signed [PART_WIDTH-1:0] common_low;
  logic signed [PART_WIDTH-1:0] common_high;

  // The rounding drops the low 14 bits of each sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_WIDTH-1:0]  sum_r;
  logic signed [SUM_WIDTH-1:0]  sum_i;
  /* verilator lint_on UNUSEDSIGNAL */

  // Find W^e of the next word, e = p[2:0] (p4 + 2 p3)
  assign next_position = position + 1'b1;
  assign next_exponent = 5'(next_position[2:0]) * 5'({next_position[3], next_position[4]});

  fft_twiddle_table u_table (
    .exponent  (next_exponent),
    .coef_real (next_real),
    .coef_imag (next_imag)
  );

`ifdef FELDSPAR_164
  // The position counts words as they leave the input register, so the
  // coefficients below belong to the word held there.
  assign accept   = !hold && in_valid;
  assign take     = !hold && word_valid;
  assign out_load = !hold && part_valid;

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      word_valid <= 1'b0;
      part_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else if (!hold) begin
      if (word_valid) begin
        position <= next_position;
      end
      word_valid <= in_valid;
      part_valid <= word_valid;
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

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );
`else
  assign accept   = !hold && in_valid;
  assign out_load = !hold && part_valid;

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      part_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else if (!hold) begin
      if (in_valid) begin
        position <= next_position;
      end
      part_valid <= in_valid;
      out_valid  <= part_valid;
    end
  end

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );
`endif

  // Hold the coefficients of the next word
  // With t = S' (x_r + x_i), the product takes three multiplies:
  // y_r = x_r (C + S') - t and y_i = x_i (C - S') + t, exact before rounding.
  // These registers take the ungated clock with an enable, because their
  // reset value is used by the first word and a reset on a gated clock is
  // missed in simulation when the reset starts low.
`ifdef FELDSPAR_164
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_imag       <= 16'sd0;
      coef_sum        <= 16'sd16384;
      coef_difference <= 16'sd16384;
    end else if (take) begin
      coef_imag       <= next_imag;
      coef_sum        <= next_real + next_imag;
      coef_difference <= next_real - next_imag;
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_imag       <= 16'sd0;
      coef_sum        <= 16'sd16384;
      coef_difference <= 16'sd16384;
    end else if (accept) begin
      coef_imag       <= next_imag;
      coef_sum        <= next_real + next_imag;
      coef_difference <= next_real - next_imag;
    end
  end
`endif

  // Form the partial products over low and high coefficient bytes
`ifdef FELDSPAR_164
  assign wide_r   = PART_WIDTH'(word_i);
  assign wide_i   = PART_WIDTH'(word_q);
`else
  assign wide_r   = PART_WIDTH'(in_i);
  assign wide_i   = PART_WIDTH'(in_q);
`endif
  assign wide_sum = wide_r + wide_i;

  always_ff @(posedge part_clk) begin
    real_low    <= wide_r * PART_WIDTH'($signed({1'b0, coef_sum[7:0]}));
    real_high   <= wide_r * PART_WIDTH'($signed(coef_sum[15:8]));
    imag_low    <= wide_i * PART_WIDTH'($signed({1'b0, coef_difference[7:0]}));
    imag_high   <= wide_i * PART_WIDTH'($signed(coef_difference[15:8]));
    common_low  <= wide_sum * PART_WIDTH'($signed({1'b0, coef_imag[7:0]}));
    common_high <= wide_sum * PART_WIDTH'($signed(coef_imag[15:8]));
  end

  // Sum the partial products and round
  assign sum_r = SUM_WIDTH'(real_low) + (SUM_WIDTH'(real_high) <<< 8)
               - SUM_WIDTH'(common_low) - (SUM_WIDTH'(common_high) <<< 8) + HALF_UNIT;
  assign sum_i = SUM_WIDTH'(imag_low) + (SUM_WIDTH'(imag_high) <<< 8)
               + SUM_WIDTH'(common_low) + (SUM_WIDTH'(common_high) <<< 8) + HALF_UNIT;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_i <= sum_r[14 +: OUT_WIDTH];
    out_q <= sum_i[14 +: OUT_WIDTH];
  end

`ifdef FELDSPAR_164
  assign busy = word_valid || part_valid || out_valid;
`else
  assign busy = part_valid || out_valid;
`endif

endmodule
