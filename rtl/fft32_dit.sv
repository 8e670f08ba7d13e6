// Column transform, decimation in time

module fft32_dit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        busy
);

  logic               e_valid;
  logic signed [16:0] e_i;
  logic signed [16:0] e_q;
  logic               e_busy;
  logic               t2_valid;
  logic signed [17:0] t2_i;
  logic signed [17:0] t2_q;
  logic               t2_busy;
  logic               d_valid;
  logic signed [18:0] d_i;
  logic signed [18:0] d_q;
  logic               d_busy;
  logic               c_valid;
  logic signed [19:0] c_i;
  logic signed [19:0] c_q;
  logic               c_busy;
  logic               t1_valid;
  logic signed [19:0] t1_i;
  logic signed [19:0] t1_q;
  logic               t1_busy;
  logic               b_valid;
  logic signed [20:0] b_i;
  logic signed [20:0] b_q;
  logic               b_busy;
  logic               a_valid;
  logic signed [21:0] a_i;
  logic signed [21:0] a_q;
  logic               a_busy;

  // Step E, span 1
  fft_stage #(
    .SPAN          (1),
    .IN_WIDTH      (16),
    .POSITION_BITS (1),
    .TRANSPOSED    (1'b1)
  ) u_stage_e (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (in_valid),
    .in_i      ($signed(in_i)),
    .in_q      ($signed(in_q)),
    .out_valid (e_valid),
    .out_i     (e_i),
    .out_q     (e_q),
    .busy      (e_busy)
  );

  // Step T2
  fft_twiddle_eighth #(
    .IN_WIDTH  (17),
    .OUT_WIDTH (18)
  ) u_twiddle_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (e_valid),
    .in_i      (e_i),
    .in_q      (e_q),
    .out_valid (t2_valid),
    .out_i     (t2_i),
    .out_q     (t2_q),
    .busy      (t2_busy)
  );

  // Step D, span 2, difference turned by -j when p2 is set
  fft_stage #(
    .SPAN          (2),
    .IN_WIDTH      (18),
    .POSITION_BITS (3),
    .ROTATE_BIT    (2),
    .TRANSPOSED    (1'b1)
  ) u_stage_d (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (t2_valid),
    .in_i      (t2_i),
    .in_q      (t2_q),
    .out_valid (d_valid),
    .out_i     (d_i),
    .out_q     (d_q),
    .busy      (d_busy)
  );

  // Step C, span 4
  fft_stage #(
    .SPAN          (4),
    .IN_WIDTH      (19),
    .POSITION_BITS (3),
    .TRANSPOSED    (1'b1)
  ) u_stage_c (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (d_valid),
    .in_i      (d_i),
    .in_q      (d_q),
    .out_valid (c_valid),
    .out_i     (c_i),
    .out_q     (c_q),
    .busy      (c_busy)
  );

  // Step T1
  fft_twiddle #(
    .IN_WIDTH  (20),
    .OUT_WIDTH (20)
  ) u_twiddle_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (c_valid),
    .in_i      (c_i),
    .in_q      (c_q),
    .out_valid (t1_valid),
    .out_i     (t1_i),
    .out_q     (t1_q),
    .busy      (t1_busy)
  );

  // Step B, span 8, difference turned by -j when p4 is set
  fft_stage #(
    .SPAN          (8),
    .IN_WIDTH      (20),
    .POSITION_BITS (5),
    .ROTATE_BIT    (4),
    .TRANSPOSED    (1'b1)
  ) u_stage_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (t1_valid),
    .in_i      (t1_i),
    .in_q      (t1_q),
    .out_valid (b_valid),
    .out_i     (b_i),
    .out_q     (b_q),
    .busy      (b_busy)
  );

  // Step A, span 16
  fft_stage #(
    .SPAN          (16),
    .IN_WIDTH      (21),
    .POSITION_BITS (5),
    .TRANSPOSED    (1'b1)
  ) u_stage_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (b_valid),
    .in_i      (b_i),
    .in_q      (b_q),
    .out_valid (a_valid),
    .out_i     (a_i),
    .out_q     (a_q),
    .busy      (a_busy)
  );

  fft_output #(
    .IN_WIDTH (22)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (a_valid),
    .in_i      (a_i),
    .in_q      (a_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  assign busy = e_busy || t2_busy || d_busy || c_busy || t1_busy || b_busy || a_busy || out_valid;

endmodule
