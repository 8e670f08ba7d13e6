// Beam output stage

module beam_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        exp_push,
  input  logic [4:0]  exp_value,
  output logic        col_hold,
  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [15:0] beam_i,
  output logic [15:0] beam_q,
  output logic [4:0]  beam_exp,
  output logic        beam_first,
  output logic        beam_last,
  output logic        frame_done,
  output logic [4:0]  frame_exp,
  output logic        busy
);

  // Input side
  logic        in_take;
  logic [9:0]  beam_count;
  logic [33:0] in_word;

  // Skid buffer
  logic [33:0] skid_word [2];
  logic        skid_head;
  logic        skid_tail;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;

  // Output flops
  logic        out_load;
  logic        out_ready;
  logic [33:0] out_word;

  // Exponent queue
  logic [4:0]  exp_queued;
  logic [1:0]  exp_count;
  logic        frame_end;
  logic        head_load;
  logic        queued_load;

  // Tag each beam with its place in the frame
  assign in_take = in_valid & ~col_hold;
  assign in_word = {beam_count == 10'd1023, beam_count == 10'd0, in_q, in_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_count <= 10'd0;
    end else if (in_take) begin
      beam_count <= beam_count + 10'd1;
    end
  end

  // Write every taken beam at the tail. The tail slot is free whenever col_hold
  // is low, and it only counts as filled when the beam cannot pass straight to
  // the output flops, so these enables do not wait for beam_ready.
  always_ff @(posedge clk) begin
    if (in_take) begin
      skid_word[skid_tail] <= in_word;
    end
  end

  assign out_load = ~beam_valid | beam_ready;
  assign skid_pop = out_load & (skid_count != 2'd0);
  assign skid_push = in_take & ~(out_load & (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_count <= 2'd0;
      col_hold <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_tail <= ~skid_tail;
      end
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
      skid_count <= skid_count_next;
      col_hold <= skid_count_next == 2'd2;
    end
  end

  // Load the output flops from the skid buffer first
  assign out_ready = (skid_count != 2'd0) | in_take;
  assign out_word = (skid_count != 2'd0) ? skid_word[skid_head] : in_word;

  // Reset the port flops as well, so that no pin is unknown after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_last <= 1'b0;
      beam_first <= 1'b0;
      beam_q <= 16'd0;
      beam_i <= 16'd0;
    end else begin
      if (out_load) begin
        beam_valid <= out_ready;
      end
      if (out_load && out_ready) begin
        {beam_last, beam_first, beam_q, beam_i} <= out_word;
      end
    end
  end

  // Hold two frame exponents, the one at the pins and the next
  assign frame_end = beam_valid & beam_ready & beam_last;
  assign head_load = (exp_push & ((exp_count == 2'd0) | ((exp_count == 2'd1) & frame_end))) | (frame_end & (exp_count == 2'd2));
  assign queued_load = exp_push & ((exp_count == 2'd2) | ((exp_count == 2'd1) & ~frame_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_exp <= 5'd0;
      exp_queued <= 5'd0;
      exp_count <= 2'd0;
    end else begin
      if (head_load) begin
        beam_exp <= (exp_count == 2'd2) ? exp_queued : exp_value;
      end
      if (queued_load) begin
        exp_queued <= exp_value;
      end
      exp_count <= exp_count + {1'b0, exp_push} - {1'b0, frame_end};
    end
  end

  // Report the frame one cycle after its last transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_exp <= 5'd0;
    end else begin
      frame_done <= frame_end;
      if (frame_end) begin
        frame_exp <= beam_exp;
      end
    end
  end

  assign busy = exp_count != 2'd0;

  // Enable the assertions from the first cycle after reset
  logic        checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // Check the buffers and the port rules
  skid_no_overflow: assert property (@(posedge clk) disable iff (!checking)
    !(skid_push && !skid_pop && skid_count == 2'd2));

  exp_no_overflow: assert property (@(posedge clk) disable iff (!checking)
    !(exp_push && !frame_end && exp_count == 2'd2));

  exp_present: assert property (@(posedge clk) disable iff (!checking)
    beam_valid |-> exp_count != 2'd0);

  beam_held: assert property (@(posedge clk) disable iff (!checking)
    beam_valid && !beam_ready |=> beam_valid && $stable({beam_i, beam_q, beam_exp, beam_first, beam_last}));

endmodule
