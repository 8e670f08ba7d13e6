// Premultiplier by the phase factor

module premultiplier (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        hold,
  input  logic        cal_valid,
  input  logic [15:0] cal_i,
  input  logic [15:0] cal_q,
  input  logic        phase_valid,
  input  logic [15:0] phase_re,
  input  logic [15:0] phase_im,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        busy
);

  logic                advance;

`ifdef FELDSPAR_164
  logic                input_valid;
  logic [15:0]         input_i;
  logic [15:0]         input_q;
  logic [15:0]         input_re;
  logic [15:0]         input_im;
`endif

  logic                partial_valid;
  logic signed [23:0]  ir_low;
  logic signed [23:0]  ir_high;
  logic signed [23:0]  qi_low;
  logic signed [23:0]  qi_high;
  logic signed [23:0]  ii_low;
  logic signed [23:0]  ii_high;
  logic signed [23:0]  qr_low;
  logic signed [23:0]  qr_high;

  logic                sum_valid;
  logic signed [32:0]  sum_i;
  logic signed [32:0]  sum_q;
  logic signed [18:0]  rounded_i;
  logic signed [18:0]  rounded_q;

  assign advance = ~hold;

  // Low and high byte products of one factor
  function automatic logic signed [23:0] low_product(input logic [15:0] data, input logic [7:0] factor_low);
    return 24'($signed(data)) * 24'($signed({1'b0, factor_low}));
  endfunction

  function automatic logic signed [23:0] high_product(input logic [15:0] data, input logic [7:0] factor_high);
    return 24'($signed(data)) * 24'($signed(factor_high));
  endfunction

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

`ifdef FELDSPAR_164
  // Register the sample and the phase factor
  // Both come from registers of other units across the die, so they are
  // registered here before they reach the multipliers.
  always_ff @(posedge clk) begin
    if (advance & cal_valid) begin
      input_i <= cal_i;
      input_q <= cal_q;
      input_re <= phase_re;
      input_im <= phase_im;
    end
  end

  // Form the partial products
  always_ff @(posedge clk) begin
    if (advance & input_valid) begin
      ir_low <= low_product(input_i, input_re[7:0]);
      ir_high <= high_product(input_i, input_re[15:8]);
      qi_low <= low_product(input_q, input_im[7:0]);
      qi_high <= high_product(input_q, input_im[15:8]);
      ii_low <= low_product(input_i, input_im[7:0]);
      ii_high <= high_product(input_i, input_im[15:8]);
      qr_low <= low_product(input_q, input_re[7:0]);
      qr_high <= high_product(input_q, input_re[15:8]);
    end
  end
`else
  // Form the partial products
  always_ff @(posedge clk) begin
    if (advance & cal_valid) begin
      ir_low <= low_product(cal_i, phase_re[7:0]);
      ir_high <= high_product(cal_i, phase_re[15:8]);
      qi_low <= low_product(cal_q, phase_im[7:0]);
      qi_high <= high_product(cal_q, phase_im[15:8]);
      ii_low <= low_product(cal_i, phase_im[7:0]);
      ii_high <= high_product(cal_i, phase_im[15:8]);
      qr_low <= low_product(cal_q, phase_re[7:0]);
      qr_high <= high_product(cal_q, phase_re[15:8]);
    end
  end
`endif

  // Sum the products and round by 14 bits
  assign sum_i = 33'(ir_low) + (33'(ir_high) <<< 8) - 33'(qi_low) - (33'(qi_high) <<< 8) + 33'sd8192;
  assign sum_q = 33'(ii_low) + (33'(ii_high) <<< 8) + 33'(qr_low) + (33'(qr_high) <<< 8) + 33'sd8192;

  always_ff @(posedge clk) begin
    if (advance & partial_valid) begin
      rounded_i <= 19'(sum_i >>> 14);
      rounded_q <= 19'(sum_q >>> 14);
    end
  end

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    if (advance & sum_valid) begin
      out_i <= saturate(rounded_i);
      out_q <= saturate(rounded_q);
    end
  end

  // Advance the valid bits
`ifdef FELDSPAR_164
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      input_valid <= cal_valid;
      partial_valid <= input_valid;
      sum_valid <= partial_valid;
      out_valid <= sum_valid;
    end
  end

  assign busy = input_valid | partial_valid | sum_valid | out_valid;
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      partial_valid <= cal_valid;
      sum_valid <= partial_valid;
      out_valid <= sum_valid;
    end
  end

  assign busy = partial_valid | sum_valid | out_valid;
`endif

  // Both inputs carry the same element
  // The assertion reads rst_n only through disable iff, so the lint waiver on rst_n covers nothing else.
  assert property (@(posedge clk) disable iff (!rst_n) phase_valid == cal_valid);

endmodule
