// Delay feedback butterfly stage

module fft_stage #(
  parameter int SPAN          = 16,
  parameter int IN_WIDTH      = 16,
  parameter int POSITION_BITS = 5,
  parameter int ROTATE_BIT    = -1,
  parameter bit TRANSPOSED    = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       hold,
  input  logic                       in_valid,
  input  logic signed [IN_WIDTH-1:0] in_i,
  input  logic signed [IN_WIDTH-1:0] in_q,
  output logic                       out_valid,
  output logic signed [IN_WIDTH:0]   out_i,
  output logic signed [IN_WIDTH:0]   out_q,
  output logic                       busy
);

  localparam int WIDTH      = IN_WIDTH + 1;
  localparam int HALF_BIT   = $clog2(SPAN);
  localparam int INDEX_BITS = (SPAN > 1) ? HALF_BIT : 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(SPAN - 1);

  logic [POSITION_BITS-1:0] position;
  logic [INDEX_BITS-1:0]    write_index;
  logic [INDEX_BITS-1:0]    read_index;
  logic                     draining;
  logic                     second_half;
  logic                     rotate;
  logic                     take_sum;
  logic                     take_drain;
  logic                     read_last;
  logic                     slot_write;
  logic                     out_load;
  logic                     out_clk;

  logic signed [WIDTH-1:0] slot_i [SPAN];
  logic signed [WIDTH-1:0] slot_q [SPAN];
  logic signed [WIDTH-1:0] stored_i;
  logic signed [WIDTH-1:0] stored_q;
  logic signed [WIDTH-1:0] new_i;
  logic signed [WIDTH-1:0] new_q;
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;
  logic signed [WIDTH-1:0] diff_i;
  logic signed [WIDTH-1:0] diff_q;
  logic signed [WIDTH-1:0] write_i;
  logic signed [WIDTH-1:0] write_q;

  // Decode the input position
  assign second_half = position[HALF_BIT];

  if (SPAN > 1) begin : g_index
    assign write_index = position[INDEX_BITS-1:0];
  end else begin : g_single
    assign write_index = 1'b0;
  end

  if (ROTATE_BIT >= 0) begin : g_rotate
    assign rotate = position[ROTATE_BIT];
  end else begin : g_straight
    assign rotate = 1'b0;
  end

  // Choose between a sum and a stored difference
  // Differences drain only in a first half: the D first-half words of a block
  // give D free cycles, so draining always ends before the next second half.
  assign take_sum   = in_valid && second_half;
  assign take_drain = draining;
  assign read_last  = read_index == LAST_INDEX;
  assign slot_write = !hold && in_valid;
  assign out_load   = !hold && (take_sum || take_drain);

  // Read the stored word, with no index for a single slot
  if (SPAN > 1) begin : g_read
    assign stored_i = slot_i[read_index];
    assign stored_q = slot_q[read_index];
  end else begin : g_read_single
    assign stored_i = slot_i[0];
    assign stored_q = slot_q[0];
  end

  assign new_i    = WIDTH'(in_i);
  assign new_q    = WIDTH'(in_q);

  // Form the butterfly
  if (TRANSPOSED) begin : g_transposed
    assign sum_i = stored_i + new_i;
    assign sum_q = stored_q + new_q;

    // Turn the difference by -j
    assign diff_i = (rotate ? stored_q : stored_i) - (rotate ? new_q : new_i);
    assign diff_q = (rotate ? new_i : stored_q) - (rotate ? stored_i : new_q);
  end else begin : g_direct
    logic signed [WIDTH-1:0] turned_i;
    logic signed [WIDTH-1:0] turned_q;

    // Turn the new word by -j, negating its I part as inverse plus carry
    assign turned_i = rotate ? new_q : new_i;
    assign turned_q = rotate ? ~new_i : new_q;
    assign sum_i    = stored_i + turned_i;
    assign diff_i   = stored_i - turned_i;
    assign sum_q    = stored_q + turned_q + WIDTH'(rotate);
    assign diff_q   = stored_q - turned_q - WIDTH'(rotate);
  end

  assign write_i = second_half ? diff_i : new_i;
  assign write_q = second_half ? diff_q : new_q;

  // Advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      read_index <= '0;
      draining   <= 1'b0;
      out_valid  <= 1'b0;
    end else if (!hold) begin
      if (in_valid) begin
        position <= position + 1'b1;
      end
      if (take_sum || take_drain) begin
        read_index <= read_last ? '0 : read_index + 1'b1;
      end
      if (take_sum && read_last) begin
        draining <= 1'b1;
      end else if (take_drain && read_last) begin
        draining <= 1'b0;
      end
      out_valid <= take_sum || take_drain;

      // Check the slot discipline
      // A second-half word must find every difference of the block before
      // gone, and a first-half word may only reuse a slot whose difference
      // has left or is leaving now.
      if (in_valid) begin
        assert (!second_half || (!draining && read_index == write_index));
        assert (second_half || !draining || write_index < read_index || write_index == read_index);
      end
    end
  end

  // Write each slot under its own gate
  for (genvar k = 0; k < SPAN; k++) begin : g_slot
    logic                    gated_clk;
    logic signed [WIDTH-1:0] word_i;
    logic signed [WIDTH-1:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write && write_index == INDEX_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_i <= write_i;
      word_q <= write_q;
    end

    assign slot_i[k] = word_i;
    assign slot_q[k] = word_q;
  end

  // Register the output word
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_i <= second_half ? sum_i : stored_i;
    out_q <= second_half ? sum_q : stored_q;
  end

  // Report words in the slots or the output register
  // A draining stage has sent a word in its last free cycle, so out_valid
  // covers the stored differences.
  assign busy = out_valid || position[HALF_BIT:0] != '0;

endmodule
