// Phase factor of the focusing phase

module phase_factor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [15:0] in_phase,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        busy
);

  localparam int SumWidth = 36;

  logic                advance;
  logic [2:0]          octant;
  logic [13:0]         folded;
  logic [7:0]          table_index;
  logic signed [5:0]   residual;
  logic [14:0]         table_cos;
  logic [14:0]         table_sin;
  logic                cos_based_re;
  logic                cos_based_im;
  logic                negate_re;
  logic                negate_im;

  logic                lookup_valid;
  logic                lookup_clk;
`ifdef FELDSPAR_164
  logic signed [5:0]   lookup_residual;
`else
  logic signed [12:0]  lookup_angle;
`endif
  logic [14:0]         lookup_base_re;
  logic [14:0]         lookup_base_im;
  logic [14:0]         lookup_other_re;
  logic [14:0]         lookup_other_im;
  logic                lookup_negate_re;
  logic                lookup_negate_im;
  logic                lookup_invert_re;
  logic                lookup_invert_im;

`ifdef FELDSPAR_164
  logic                product_valid;
  logic                product_clk;
  logic signed [20:0]  product_re;
  logic signed [20:0]  product_im;
  logic [14:0]         product_base_re;
  logic [14:0]         product_base_im;
  logic                product_negate_re;
  logic                product_negate_im;
  logic                product_invert_re;
  logic                product_invert_im;

  logic                correction_valid;
  logic                correction_clk;
  logic signed [27:0]  correction_re;
  logic signed [27:0]  correction_im;
  logic [14:0]         correction_base_re;
  logic [14:0]         correction_base_im;
  logic                correction_negate_re;
  logic                correction_negate_im;
  logic                correction_invert_re;
  logic                correction_invert_im;
`else
  logic                partial_valid;
  logic                partial_clk;
  logic signed [21:0]  partial_low_re;
  logic signed [20:0]  partial_high_re;
  logic signed [21:0]  partial_low_im;
  logic signed [20:0]  partial_high_im;
  logic [14:0]         partial_base_re;
  logic [14:0]         partial_base_im;
  logic                partial_negate_re;
  logic                partial_negate_im;
  logic                partial_invert_re;
  logic                partial_invert_im;
`endif

  logic                out_clk;

  assign advance = ~hold;

  // Fold the phase into the first octant
  // For an odd octant, 8192 - u + 32 equals ~u + 33 in 13 bits.
  assign octant = in_phase[15:13];
  assign folded = octant[0] ? {1'b0, ~in_phase[12:0]} + 14'd33 : {1'b0, in_phase[12:0]} + 14'd32;
  assign table_index = folded[13:6];
  assign residual = {~folded[5], folded[4:0]};

  phase_table u_table (
    .index     (table_index),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  // Choose the octant's source and sign for each output
  assign cos_based_re = ~(octant[0] ^ octant[1]);
  assign cos_based_im = octant[0] ^ octant[1];
  assign negate_re = octant[2] ^ octant[1];
  assign negate_im = ~octant[2];

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  // Register the table entries and the residual angle
  // A term that enters negated is inverted and later incremented, because rnd(-x, 20) differs from -rnd(x, 20).
  always_ff @(posedge lookup_clk) begin
`ifdef FELDSPAR_164
    lookup_residual <= residual;
`else
    lookup_angle <= residual * 13'sd101;
`endif
    lookup_base_re <= cos_based_re ? table_cos : table_sin;
    lookup_base_im <= cos_based_im ? table_cos : table_sin;
    lookup_other_re <= cos_based_re ? table_sin : table_cos;
    lookup_other_im <= cos_based_im ? table_sin : table_cos;
    lookup_negate_re <= negate_re;
    lookup_negate_im <= negate_im;
    lookup_invert_re <= cos_based_re ^ negate_re;
    lookup_invert_im <= cos_based_im ^ negate_im;
  end

`ifdef FELDSPAR_164
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance & lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Multiply the other entry by the residual
  // The correction is residual * 101 * other, and the factor 101 follows a stage later to keep both products shallow.
  always_ff @(posedge product_clk) begin
    product_re <= lookup_residual * $signed({1'b0, lookup_other_re});
    product_im <= lookup_residual * $signed({1'b0, lookup_other_im});
    product_base_re <= lookup_base_re;
    product_base_im <= lookup_base_im;
    product_negate_re <= lookup_negate_re;
    product_negate_im <= lookup_negate_im;
    product_invert_re <= lookup_invert_re;
    product_invert_im <= lookup_invert_im;
  end

  clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (advance & product_valid),
    .test_enable (scan_en),
    .gated_clk   (correction_clk)
  );

  // Form the correction products
  always_ff @(posedge correction_clk) begin
    correction_re <= 28'(product_re) * 28'sd101;
    correction_im <= 28'(product_im) * 28'sd101;
    correction_base_re <= product_base_re;
    correction_base_im <= product_base_im;
    correction_negate_re <= product_negate_re;
    correction_negate_im <= product_negate_im;
    correction_invert_re <= product_invert_re;
    correction_invert_im <= product_invert_im;
  end

  // Add the table entry and the rounded correction in one sum
  // The entry sits above bit 20, so the floor of the sum is entry + rnd(correction, 20) exactly.
  function automatic logic [15:0] rotate(
    input logic [14:0]        base,
    input logic               negate,
    input logic               invert,
    input logic signed [27:0] correction
  );
    logic [SumWidth-1:0] base_term;
    logic [SumWidth-1:0] correction_term;
    logic [SumWidth-1:0] adjust;
    logic [SumWidth-1:0] sum;
    base_term = {{(SumWidth - 35){negate}}, base ^ {15{negate}}, 20'd0};
    correction_term = SumWidth'(correction) ^ {SumWidth{invert}};
    adjust = {15'd0, negate, 1'b1, 19'd0};
    sum = base_term + correction_term + adjust;
    return 16'(sum >> 20);
  endfunction

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance & correction_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_re <= rotate(correction_base_re, correction_negate_re, correction_invert_re, correction_re);
    out_im <= rotate(correction_base_im, correction_negate_im, correction_invert_im, correction_im);
  end

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      product_valid <= 1'b0;
      correction_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= in_valid;
      product_valid <= lookup_valid;
      correction_valid <= product_valid;
      out_valid <= correction_valid;
    end
  end

  assign busy = lookup_valid | product_valid | correction_valid | out_valid;
`else
  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (advance & lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  // Form the partial products of the correction
  always_ff @(posedge partial_clk) begin
    partial_low_re <= lookup_angle * $signed({1'b0, lookup_other_re[7:0]});
    partial_high_re <= lookup_angle * $signed({1'b0, lookup_other_re[14:8]});
    partial_low_im <= lookup_angle * $signed({1'b0, lookup_other_im[7:0]});
    partial_high_im <= lookup_angle * $signed({1'b0, lookup_other_im[14:8]});
    partial_base_re <= lookup_base_re;
    partial_base_im <= lookup_base_im;
    partial_negate_re <= lookup_negate_re;
    partial_negate_im <= lookup_negate_im;
    partial_invert_re <= lookup_invert_re;
    partial_invert_im <= lookup_invert_im;
  end

  // Add the table entry and the rounded correction in one sum
  // The entry sits above bit 20, so the floor of the sum is entry + rnd(correction, 20) exactly.
  function automatic logic [15:0] rotate(
    input logic [14:0]        base,
    input logic               negate,
    input logic               invert,
    input logic signed [21:0] low,
    input logic signed [20:0] high
  );
    logic [SumWidth-1:0] base_term;
    logic [SumWidth-1:0] low_term;
    logic [SumWidth-1:0] high_term;
    logic [SumWidth-1:0] adjust;
    logic [SumWidth-1:0] sum;
    base_term = {{(SumWidth - 35){negate}}, base ^ {15{negate}}, 20'd0};
    low_term = SumWidth'(low) ^ {SumWidth{invert}};
    high_term = (SumWidth'(high) << 8) ^ {SumWidth{invert}};
    adjust = {15'd0, negate, 1'b1, 18'd0, invert};
    sum = base_term + low_term + high_term + adjust;
    return 16'(sum >> 20);
  endfunction

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance & partial_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_re <= rotate(partial_base_re, partial_negate_re, partial_invert_re, partial_low_re, partial_high_re);
    out_im <= rotate(partial_base_im, partial_negate_im, partial_invert_im, partial_low_im, partial_high_im);
  end

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= in_valid;
      partial_valid <= lookup_valid;
      out_valid <= partial_valid;
    end
  end

  assign busy = lookup_valid | partial_valid | out_valid;
`endif

endmodule
