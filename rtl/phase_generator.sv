// Focusing phase generator

module phase_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        elem_valid,
  input  logic        elem_first,
  input  logic [9:0]  elem_index,
  input  logic [7:0]  elem_bin,
  input  logic [6:0]  elem_zone,
  input  logic [15:0] bin_base,
  input  logic [15:0] bin_step,
  output logic [6:0]  zone_select,
  input  logic [23:0] zone_word,
  output logic        phase_valid,
  output logic [15:0] phase_re,
  output logic [15:0] phase_im,
  output logic        busy
);

  logic        advance;

  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        valid_5;
  logic        valid_6;

  logic        element_clk_1;
  logic        element_clk_2;
  logic        element_clk_3;
  logic        element_clk_4;
  logic        element_clk_5;
  logic        element_clk_6;
  logic        frame_clk_1;
  logic        frame_clk_2;
  logic        frame_clk_3;
  logic        frame_clk_4;

  logic        first_1;
  logic        first_2;
  logic        first_3;
  logic [9:0]  index_1;
  logic [9:0]  index_2;
  logic [9:0]  index_3;

  logic [15:0] base_1;
  logic [15:0] step_low_1;
  logic [11:0] step_high_1;
  logic [23:0] zone_1;
  logic [15:0] frequency_2;
  logic [27:0] coefficient_low_3;
  logic [19:0] coefficient_high_3;
  logic [27:0] coefficient_4;

  logic [10:0] span;
  logic [10:0] span_4;
  logic [27:0] product_low_5;
  logic [21:0] product_high_5;
  logic [15:0] phase_6;

  logic        factor_busy;

  assign advance = ~hold;

  // Read the frame's zone word
  assign zone_select = elem_zone;

  // Squared distance of one coordinate from the array centre
  function automatic logic [9:0] square_offset(input logic [4:0] position);
    logic signed [6:0] offset;
    offset = $signed({1'b0, position, 1'b0}) - 7'sd31;
    return 10'(14'(offset) * 14'(offset));
  endfunction

  // Element clocks
  clock_gate u_element_gate_1 (
    .clk         (clk),
    .enable      (advance & elem_valid),
    .test_enable (scan_en),
    .gated_clk   (element_clk_1)
  );

  clock_gate u_element_gate_2 (
    .clk         (clk),
    .enable      (advance & valid_1),
    .test_enable (scan_en),
    .gated_clk   (element_clk_2)
  );

  clock_gate u_element_gate_3 (
    .clk         (clk),
    .enable      (advance & valid_2),
    .test_enable (scan_en),
    .gated_clk   (element_clk_3)
  );

  clock_gate u_element_gate_4 (
    .clk         (clk),
    .enable      (advance & valid_3),
    .test_enable (scan_en),
    .gated_clk   (element_clk_4)
  );

  clock_gate u_element_gate_5 (
    .clk         (clk),
    .enable      (advance & valid_4),
    .test_enable (scan_en),
    .gated_clk   (element_clk_5)
  );

  clock_gate u_element_gate_6 (
    .clk         (clk),
    .enable      (advance & valid_5),
    .test_enable (scan_en),
    .gated_clk   (element_clk_6)
  );

  // Frame clocks, one edge per frame at each stage
  clock_gate u_frame_gate_1 (
    .clk         (clk),
    .enable      (advance & elem_valid & elem_first),
    .test_enable (scan_en),
    .gated_clk   (frame_clk_1)
  );

  clock_gate u_frame_gate_2 (
    .clk         (clk),
    .enable      (advance & valid_1 & first_1),
    .test_enable (scan_en),
    .gated_clk   (frame_clk_2)
  );

  clock_gate u_frame_gate_3 (
    .clk         (clk),
    .enable      (advance & valid_2 & first_2),
    .test_enable (scan_en),
    .gated_clk   (frame_clk_3)
  );

  clock_gate u_frame_gate_4 (
    .clk         (clk),
    .enable      (advance & valid_3 & first_3),
    .test_enable (scan_en),
    .gated_clk   (frame_clk_4)
  );

  // Carry the element position
  always_ff @(posedge element_clk_1) begin
    first_1 <= elem_first;
    index_1 <= elem_index;
  end

  always_ff @(posedge element_clk_2) begin
    first_2 <= first_1;
    index_2 <= index_1;
  end

  always_ff @(posedge element_clk_3) begin
    first_3 <= first_2;
    index_3 <= index_2;
  end

  // Sample the registers and split the bin product
  always_ff @(posedge frame_clk_1) begin
    base_1 <= bin_base;
    step_low_1 <= 16'(elem_bin[3:0]) * bin_step;
    step_high_1 <= 12'(elem_bin[7:4]) * bin_step[11:0];
    zone_1 <= zone_word;
  end

  // Form the frequency
  always_ff @(posedge frame_clk_2) begin
    frequency_2 <= base_1 + step_low_1 + {step_high_1, 4'd0};
  end

  // Split the frame coefficient product
  always_ff @(posedge frame_clk_3) begin
    coefficient_low_3 <= 28'(frequency_2[7:0]) * 28'(zone_1);
    coefficient_high_3 <= 20'(frequency_2[15:8]) * 20'(zone_1);
  end

  // Form the frame coefficient
  always_ff @(posedge frame_clk_4) begin
    coefficient_4 <= coefficient_low_3 + {coefficient_high_3, 8'd0};
  end

  // Form the element's squared radius
  assign span = {1'b0, square_offset(index_3[4:0])} + {1'b0, square_offset(index_3[9:5])};

  always_ff @(posedge element_clk_4) begin
    span_4 <= span;
  end

  // Split the phase product
  always_ff @(posedge element_clk_5) begin
    product_low_5 <= coefficient_4 * 28'(span_4[5:0]);
    product_high_5 <= coefficient_4[21:0] * 22'(span_4[10:6]);
  end

  // Round the phase to 16 bits
  always_ff @(posedge element_clk_6) begin
    phase_6 <= 16'((product_low_5 + {product_high_5, 6'd0} + 28'd2048) >> 12);
  end

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else if (advance) begin
      valid_1 <= elem_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  phase_factor u_factor (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (valid_6),
    .in_phase  (phase_6),
    .out_valid (phase_valid),
    .out_re    (phase_re),
    .out_im    (phase_im),
    .busy      (factor_busy)
  );

  assign busy = valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | valid_6 | factor_busy;

endmodule
