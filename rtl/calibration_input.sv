// Calibration input stage

module calibration_input (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_first,
  input  logic [7:0]  smp_bin,
  input  logic [6:0]  smp_zone,
  input  logic        enable,
  input  logic        hold,
  output logic        elem_valid,
  output logic        elem_first,
  output logic [9:0]  elem_index,
  output logic [7:0]  elem_bin,
  output logic [6:0]  elem_zone,
  output logic        cal_valid,
  output logic [15:0] cal_i,
  output logic [15:0] cal_q,
  output logic        frame_error,
  input  logic        host_cal_request,
  input  logic        host_cal_write,
  input  logic [9:0]  host_cal_address,
  input  logic [31:0] host_cal_write_data,
  output logic        host_cal_done,
  output logic [31:0] host_cal_read_data,
`ifdef FELDSPAR_164
  output logic        saturation,
`endif
  output logic        busy
);

`ifdef FELDSPAR_164
  // The phase factor takes one stage more in the 163.84 MHz grade
`ifdef FELDSPAR_FINAL
  localparam int DelayStages = 4;
`else
  localparam int DelayStages = 5;
`endif
`else
`ifdef FELDSPAR_FINAL
  localparam int DelayStages = 3;
`else
  localparam int DelayStages = 4;
`endif
`endif

  typedef struct packed {
    logic        first;
    logic        enabled;
    logic [7:0]  bin;
    logic [6:0]  zone;
    logic [11:0] i;
    logic [11:0] q;
  } sample_t;

  logic        advance;

  logic        pin_valid;
  logic        pin_ready;
  logic        pin_take;
  sample_t     pin_sample;

  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  sample_t     skid_word_0;
  sample_t     skid_word_1;
  logic        skid_load_0;
  logic        skid_load_1;
  logic        skid_clk_0;
  logic        skid_clk_1;
  logic [9:0]  input_remaining;
  logic [9:0]  remaining_next;
  logic [2:0]  occupancy;

  logic        head_valid;
  sample_t     head;
  logic        frame_open;
  logic        filling;
  logic        early_first;
  logic        opens;
  logic        produce;
  logic        start;
  logic        pop;
  logic        drop;
  logic [9:0]  next_index;
  logic        last;
  logic        element_clk;
  logic        frame_clk;
  logic [11:0] elem_i;
  logic [11:0] elem_q;

  logic [3:0]  frame_go;
  logic [3:0]  frame_load;
  logic        host_pending;
  logic [1:0]  host_bank;
  logic        host_go;
  logic [3:0]  host_load;
  logic [1:0]  host_select;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [31:0] frame_data [4];
  logic [31:0] host_data [4];

  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        valid_5;
  logic        stage_clk_1;
  logic        stage_clk_2;
  logic        stage_clk_3;
  logic        stage_clk_4;
  logic        stage_clk_5;
  logic [1:0]  bank_1;
  logic [1:0]  bank_2;
  logic [11:0] sample_i_1;
  logic [11:0] sample_q_1;
  logic [11:0] sample_i_2;
  logic [11:0] sample_q_2;
  logic [11:0] sample_i_3;
  logic [11:0] sample_q_3;
`ifdef FELDSPAR_FINAL
  logic [31:0] gain_3;
  logic        valid_6;
  logic        stage_clk_6;
  logic signed [19:0] i_low_real_4;
  logic signed [19:0] i_high_real_4;
  logic signed [19:0] q_low_real_4;
  logic signed [19:0] q_high_real_4;
  logic signed [19:0] i_low_quad_4;
  logic signed [19:0] i_high_quad_4;
  logic signed [19:0] q_low_quad_4;
  logic signed [19:0] q_high_quad_4;
  logic signed [28:0] sum_i_5;
  logic signed [28:0] sum_q_5;
  logic [15:0] product_i_6;
  logic [15:0] product_q_6;
`else
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] gain_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] i_low_4;
  logic signed [19:0] i_high_4;
  logic signed [19:0] q_low_4;
  logic signed [19:0] q_high_4;
  logic [15:0] product_i_5;
  logic [15:0] product_q_5;
`endif

  logic [DelayStages-1:0] delay_valid;
  logic [31:0]            delay_word [DelayStages];
  logic                   delay_clk;

  assign advance = ~hold;

`ifdef FELDSPAR_164
  // Tell whether the rounded gain product lies outside 16 bits
  function automatic logic product_saturates(input logic signed [19:0] low, input logic signed [19:0] high);
    logic signed [27:0] sum;
    logic signed [17:0] rounded;
    sum = 28'(low) + (28'(high) <<< 8) + 28'sd512;
    rounded = 18'(sum >>> 10);
    return (rounded > 18'sd32767) || (rounded < -18'sd32768);
  endfunction

`ifdef FELDSPAR_FINAL
  // Tell whether the rounded complex product lies outside 16 bits
  function automatic logic sum_saturates(input logic signed [28:0] sum);
    logic signed [28:0] biased;
    logic signed [18:0] rounded;
    biased = sum + 29'sd512;
    rounded = 19'(biased >>> 10);
    return (rounded > 19'sd32767) || (rounded < -19'sd32768);
  endfunction

`endif
`endif
  // Round and saturate the gain product
  function automatic logic [15:0] round_product(input logic signed [19:0] low, input logic signed [19:0] high);
    logic signed [27:0] sum;
    logic signed [17:0] rounded;
    sum = 28'(low) + (28'(high) <<< 8) + 28'sd512;
    rounded = 18'(sum >>> 10);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

`ifdef FELDSPAR_FINAL
  // Round and saturate the complex product
  function automatic logic [15:0] round_sum(input logic signed [28:0] sum);
    logic signed [28:0] biased;
    logic signed [18:0] rounded;
    biased = sum + 29'sd512;
    rounded = 19'(biased >>> 10);
    if (rounded > 19'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

`endif
  // Capture the sample pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
      pin_ready <= smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_sample.first <= smp_first;
    pin_sample.enabled <= enable;
    pin_sample.bin <= smp_bin;
    pin_sample.zone <= smp_zone;
    pin_sample.i <= smp_i;
    pin_sample.q <= smp_q;
  end

  assign pin_take = pin_valid & pin_ready;

  // Present the oldest waiting sample
  assign head_valid = (skid_count != 2'd0) | pin_take;
  assign head = (skid_count != 2'd0) ? skid_word_0 : pin_sample;

  // Decide the framing step
  // A first sample opens a frame only if enable was still 1 on the edge that transferred it.
  assign opens = head.first & head.enabled;
  assign early_first = frame_open & head_valid & head.first;
  assign produce = advance & head_valid & (frame_open | opens);
  assign start = produce & ~frame_open;
  assign pop = advance & head_valid & ~early_first;
  assign drop = advance & head_valid & ~frame_open & ~opens;
  assign next_index = start ? 10'd0 : elem_index + 10'd1;
  assign last = produce & (next_index == 10'd1023);

  // Update the skid buffer
  assign skid_count_next = skid_count + {1'b0, pin_take} - {1'b0, pop};
  assign skid_load_0 = (skid_count == 2'd0 & pin_take & ~pop)
                     | (skid_count == 2'd1 & pin_take & pop)
                     | (skid_count == 2'd2 & pop);
  assign skid_load_1 = (skid_count == 2'd1 & pin_take & ~pop) | (skid_count == 2'd2 & pin_take & pop);

  clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      (skid_load_0),
    .test_enable (scan_en),
    .gated_clk   (skid_clk_0)
  );

  clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      (skid_load_1),
    .test_enable (scan_en),
    .gated_clk   (skid_clk_1)
  );

  always_ff @(posedge skid_clk_0) begin
    skid_word_0 <= (skid_count == 2'd2) ? skid_word_1 : pin_sample;
  end

  always_ff @(posedge skid_clk_1) begin
    skid_word_1 <= pin_sample;
  end

  // Count the samples the open frame still expects
  always_comb begin
    remaining_next = input_remaining;
    if (pin_take) begin
      if (pin_sample.first & pin_sample.enabled) begin
        remaining_next = 10'd1023;
      end else if (pin_sample.first) begin
        remaining_next = 10'd0;
      end else if (input_remaining != 10'd0) begin
        remaining_next = input_remaining - 10'd1;
      end
    end
  end

  // Offer a slot only when a transfer in this cycle and the next still fit
  // A transfer on the coming edge cannot be seen before it, so a high smp_ready counts as one more word.
  assign occupancy = {1'b0, skid_count} + {2'b0, pin_take} + {2'b0, smp_ready} - {2'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      input_remaining <= 10'd0;
      smp_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      input_remaining <= remaining_next;
      smp_ready <= (occupancy <= 3'd1) & ~early_first & (enable | (remaining_next > {9'd0, smp_ready}));
    end
  end

  // Keep the frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      filling <= 1'b0;
      elem_valid <= 1'b0;
      elem_first <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= drop | (advance & early_first & ~filling);
      if (advance) begin
        elem_valid <= produce;
        elem_first <= start;
        filling <= early_first & ~last;
        if (produce) begin
          frame_open <= ~last;
        end
      end
    end
  end

  // Form the element
  clock_gate u_element_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge element_clk) begin
    elem_index <= next_index;
    elem_i <= early_first ? 12'd0 : head.i;
    elem_q <= early_first ? 12'd0 : head.q;
  end

  always_ff @(posedge frame_clk) begin
    elem_bin <= head.bin;
    elem_zone <= head.zone;
  end

  // Route frame reads and host accesses to the banks
  assign host_bank = host_cal_address[1:0];
  assign host_go = host_pending & ~frame_go[host_bank];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      frame_go[b] = advance & elem_valid & (elem_index[1:0] == 2'(b));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = frame_go[b] | (host_go & (host_bank == 2'(b)));
      bank_write[b] = host_go & host_cal_write & (host_bank == 2'(b));
      bank_address[b] = frame_go[b] ? elem_index[9:2] : host_cal_address[9:2];
    end
  end

  // Load each capture register in the cycle after its read
  // These flops ignore hold, because a read issued on the last free edge must still be captured.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_load <= 4'd0;
      host_load <= 4'd0;
      host_pending <= 1'b0;
      host_select <= 2'd0;
      host_cal_done <= 1'b0;
    end else begin
      frame_load <= frame_go;
      host_load <= bank_enable & ~frame_go & ~bank_write;
      host_cal_done <= (host_go & host_cal_write) | (host_load != 4'd0);
      if (host_cal_request) begin
        host_pending <= 1'b1;
      end else if (host_go) begin
        host_pending <= 1'b0;
      end
      if (host_go & ~host_cal_write) begin
        host_select <= host_bank;
      end
    end
  end

  assign host_cal_read_data = host_data[host_select];

  // Calibration table banks
  sram_256x32 #(.HOST_PORT(1'b1)) u_bank0 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (host_cal_write_data),
    .load_frame (frame_load[0]),
    .load_host  (host_load[0]),
    .frame_data (frame_data[0]),
    .host_data  (host_data[0])
  );

  sram_256x32 #(.HOST_PORT(1'b1)) u_bank1 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (host_cal_write_data),
    .load_frame (frame_load[1]),
    .load_host  (host_load[1]),
    .frame_data (frame_data[1]),
    .host_data  (host_data[1])
  );

  sram_256x32 #(.HOST_PORT(1'b1)) u_bank2 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (host_cal_write_data),
    .load_frame (frame_load[2]),
    .load_host  (host_load[2]),
    .frame_data (frame_data[2]),
    .host_data  (host_data[2])
  );

  sram_256x32 #(.HOST_PORT(1'b1)) u_bank3 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (host_cal_write_data),
    .load_frame (frame_load[3]),
    .load_host  (host_load[3]),
    .frame_data (frame_data[3]),
    .host_data  (host_data[3])
  );

  // Stage clocks
  clock_gate u_stage_gate_1 (
    .clk         (clk),
    .enable      (advance & elem_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk_1)
  );

  clock_gate u_stage_gate_2 (
    .clk         (clk),
    .enable      (advance & valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage_clk_2)
  );

  clock_gate u_stage_gate_3 (
    .clk         (clk),
    .enable      (advance & valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage_clk_3)
  );

  clock_gate u_stage_gate_4 (
    .clk         (clk),
    .enable      (advance & valid_3),
    .test_enable (scan_en),
    .gated_clk   (stage_clk_4)
  );

  clock_gate u_stage_gate_5 (
    .clk         (clk),
    .enable      (advance & valid_4),
    .test_enable (scan_en),
    .gated_clk   (stage_clk_5)
  );

`ifdef FELDSPAR_FINAL
  clock_gate u_stage_gate_6 (
    .clk         (clk),
    .enable      (advance & valid_5),
    .test_enable (scan_en),
    .gated_clk   (stage_clk_6)
  );

`endif
  // Carry the sample while its gain is read
  always_ff @(posedge stage_clk_1) begin
    bank_1 <= elem_index[1:0];
    sample_i_1 <= elem_i;
    sample_q_1 <= elem_q;
  end

  always_ff @(posedge stage_clk_2) begin
    bank_2 <= bank_1;
    sample_i_2 <= sample_i_1;
    sample_q_2 <= sample_q_1;
  end

  // Take the gain from its bank
  // The next read of this bank belongs to the element four places later, which cannot be issued before this edge.
  always_ff @(posedge stage_clk_3) begin
    gain_3 <= frame_data[bank_2];
    sample_i_3 <= sample_i_2;
    sample_q_3 <= sample_q_2;
  end

`ifdef FELDSPAR_FINAL
  // Multiply by both bytes of both gains
  always_ff @(posedge stage_clk_4) begin
    i_low_real_4 <= 20'($signed(sample_i_3)) * 20'($signed({1'b0, gain_3[7:0]}));
    i_high_real_4 <= 20'($signed(sample_i_3)) * 20'($signed(gain_3[15:8]));
    q_low_real_4 <= 20'($signed(sample_q_3)) * 20'($signed({1'b0, gain_3[7:0]}));
    q_high_real_4 <= 20'($signed(sample_q_3)) * 20'($signed(gain_3[15:8]));
    i_low_quad_4 <= 20'($signed(sample_i_3)) * 20'($signed({1'b0, gain_3[23:16]}));
    i_high_quad_4 <= 20'($signed(sample_i_3)) * 20'($signed(gain_3[31:24]));
    q_low_quad_4 <= 20'($signed(sample_q_3)) * 20'($signed({1'b0, gain_3[23:16]}));
    q_high_quad_4 <= 20'($signed(sample_q_3)) * 20'($signed(gain_3[31:24]));
  end

  // Add the partial products
  always_ff @(posedge stage_clk_5) begin
    sum_i_5 <= 29'(i_low_real_4) + (29'(i_high_real_4) <<< 8) - 29'(q_low_quad_4) - (29'(q_high_quad_4) <<< 8);
    sum_q_5 <= 29'(i_low_quad_4) + (29'(i_high_quad_4) <<< 8) + 29'(q_low_real_4) + (29'(q_high_real_4) <<< 8);
  end

  always_ff @(posedge stage_clk_6) begin
    product_i_6 <= round_sum(sum_i_5);
    product_q_6 <= round_sum(sum_q_5);
  end
`else
  // Multiply by the real gain
  // The quadrature gain in gain_3[31:16] waits here for the complex product of the final revision.
  always_ff @(posedge stage_clk_4) begin
    i_low_4 <= 20'($signed(sample_i_3)) * 20'($signed({1'b0, gain_3[7:0]}));
    i_high_4 <= 20'($signed(sample_i_3)) * 20'($signed(gain_3[15:8]));
    q_low_4 <= 20'($signed(sample_q_3)) * 20'($signed({1'b0, gain_3[7:0]}));
    q_high_4 <= 20'($signed(sample_q_3)) * 20'($signed(gain_3[15:8]));
  end

  always_ff @(posedge stage_clk_5) begin
    product_i_5 <= round_product(i_low_4, i_high_4);
    product_q_5 <= round_product(q_low_4, q_high_4);
  end
`endif

  // Delay the product to meet the phase factor
`ifdef FELDSPAR_FINAL
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (advance & (valid_6 | (delay_valid != '0))),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_word[0] <= {product_q_6, product_i_6};
`else
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (advance & (valid_5 | (delay_valid != '0))),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_word[0] <= {product_q_5, product_i_5};
`endif
    for (int k = 1; k < DelayStages; k++) begin
      delay_word[k] <= delay_word[k-1];
    end
  end

  assign cal_valid = delay_valid[DelayStages-1];
  assign cal_i = delay_word[DelayStages-1][15:0];
  assign cal_q = delay_word[DelayStages-1][31:16];

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
`ifdef FELDSPAR_FINAL
      valid_6 <= 1'b0;
`endif
      delay_valid <= '0;
    end else if (advance) begin
      valid_1 <= elem_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
`ifdef FELDSPAR_FINAL
      valid_6 <= valid_5;
      delay_valid <= {delay_valid[DelayStages-2:0], valid_6};
`else
      delay_valid <= {delay_valid[DelayStages-2:0], valid_5};
`endif
    end
  end

`ifdef FELDSPAR_FINAL
  assign busy = frame_open | (skid_count != 2'd0) | pin_take | elem_valid | valid_1 | valid_2 | valid_3 | valid_4 | valid_5
              | valid_6 | (delay_valid != '0);
`else
  assign busy = frame_open | (skid_count != 2'd0) | pin_take | elem_valid | valid_1 | valid_2 | valid_3 | valid_4 | valid_5
              | (delay_valid != '0);
`endif

  // Internal invariants
  // The assertions read rst_n only through disable iff, so the lint waiver on rst_n covers nothing else.
  assert property (@(posedge clk) disable iff (!rst_n) !(skid_count == 2'd2 && pin_take && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(host_cal_request && host_pending));

`ifdef FELDSPAR_164
  // Flag a saturation in the cycle that forms the product
  // The strobe comes from the stage ahead of the rounding, so the bit is set on the edge that loads the rounded product.
`ifdef FELDSPAR_FINAL
  assign saturation = advance & valid_5 & (sum_saturates(sum_i_5) | sum_saturates(sum_q_5));
`else
  assign saturation = advance & valid_4 & (product_saturates(i_low_4, i_high_4) | product_saturates(q_low_4, q_high_4));
`endif

`endif
endmodule
