// Corner-turn controller

module corner_turn (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        front_hold,
  input  logic        col_hold,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        exp_push,
  output logic [4:0]  exp_value,
  output logic        busy
);

  // Words issued and not yet taken from the output register. Three cover the
  // two-cycle read pipeline and the output register, which is the least that
  // sustains one read per cycle.
  localparam logic [1:0] CREDITS = 2'd3;

  // The output register stays frozen under col_hold even while it is empty, so
  // the queue alone must hold all three credited words.
  localparam int QUEUE_DEPTH = 3;

  // Writer position
  logic        write_take;
  logic        write_last;
  logic        write_buffer;
  logic [9:0]  write_count;
  logic [4:0]  write_row;
  logic [4:0]  write_column;
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic [31:0] write_word;

  // Headroom
  logic [9:0]  magnitude_i;
  logic [9:0]  magnitude_q;
  logic [9:0]  magnitude_seen;
  logic [9:0]  magnitude_frame;
  logic [3:0]  frame_headroom;
  logic [3:0]  buffer_headroom [2];

  // Buffer state
  logic [1:0]  buffer_full;
  logic [1:0]  full_next;

  // Reader position
  logic        read_issue;
  logic        read_first;
  logic        read_last;
  logic        read_buffer;
  logic [9:0]  read_count;
  logic [4:0]  read_row;
  logic [4:0]  read_column;
  logic [1:0]  read_bank;
  logic [7:0]  read_address;
  logic [1:0]  credit_count;
  logic        out_pop;

  // Banks
  logic [7:0]  write_enable;
  logic [7:0]  read_enable;
  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [7:0]  bank_load;
  logic [7:0]  bank_address [8];
  logic [31:0] bank_data [8];

  // Read pipeline
  logic [3:0]  frame_shift;
  logic [3:0]  issue_shift;
  logic        read_valid_1;
  logic [2:0]  read_select_1;
  logic [3:0]  read_shift_1;
  logic        read_valid_2;
`ifdef FELDSPAR_164
  logic [7:0]  read_bank_2;
`else
  logic [2:0]  read_select_2;
`endif
  logic [3:0]  read_shift_2;
  logic [31:0] read_word;
  logic [15:0] shifted_i;
  logic [15:0] shifted_q;
  logic [31:0] shifted_word;

  // Output queue
  logic [31:0] queue_word [QUEUE_DEPTH];
  logic [31:0] queue_front;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_bypass;
  logic        out_load;
  logic        out_clk;

  // Decode the writer position
  assign write_take = in_valid & ~front_hold;
  assign write_last = write_take & (&write_count);
  assign write_row = write_count[9:5];
  assign write_column = {write_count[0], write_count[1], write_count[2], write_count[3], write_count[4]};
  assign write_bank = write_row[1:0] + write_column[1:0];
  assign write_address = {write_row, write_column[4:2]};
  assign write_word = {in_q, in_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_buffer <= 1'b0;
    end else if (write_take) begin
      write_count <= write_count + 10'd1;
      write_buffer <= write_buffer ^ write_last;
    end
  end

  // Fold each component to n(v). Only bits 14:5 can change h = min(10, 15 - L),
  // so the lower bits are not collected.
  assign magnitude_i = in_i[14:5] ^ {10{in_i[15]}};
  assign magnitude_q = in_q[14:5] ^ {10{in_q[15]}};
  assign magnitude_frame = (write_count == 10'd0 ? 10'd0 : magnitude_seen) | magnitude_i | magnitude_q;

  always_ff @(posedge clk) begin
    if (write_take) begin
      magnitude_seen <= magnitude_frame;
    end
  end

  // Convert the frame's magnitude to its headroom
  always_comb begin
    frame_headroom = 4'd10;
    for (int b = 0; b < 10; b++) begin
      if (magnitude_frame[b]) begin
        frame_headroom = 4'(9 - b);
      end
    end
  end

  // Latch the headroom of the buffer that completes
  always_ff @(posedge clk) begin
    if (write_last) begin
      buffer_headroom[write_buffer] <= frame_headroom;
    end
  end

  // Mark a buffer full from its last write to its last read
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      full_next[x] = (buffer_full[x] | (write_last & (write_buffer == 1'(x)))) & ~(read_last & (read_buffer == 1'(x)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      front_hold <= 1'b0;
    end else begin
      buffer_full <= full_next;
      front_hold <= full_next[write_buffer ^ write_last];
    end
  end

  // Decode the reader position
  assign out_pop = out_valid & ~col_hold;
  assign read_issue = buffer_full[read_buffer] & ((credit_count != CREDITS) | out_pop);
  assign read_first = read_issue & (read_count == 10'd0);
  assign read_last = read_issue & (&read_count);
  assign read_column = read_count[9:5];
  assign read_row = {read_count[0], read_count[1], read_count[2], read_count[3], read_count[4]};
  assign read_bank = read_row[1:0] + read_column[1:0];
  assign read_address = {read_row, read_column[4:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_buffer <= 1'b0;
    end else if (read_issue) begin
      read_count <= read_count + 10'd1;
      read_buffer <= read_buffer ^ read_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= 2'd0;
    end else begin
      credit_count <= credit_count + {1'b0, read_issue} - {1'b0, out_pop};
    end
  end

  // Drive the bank pins
  for (genvar x = 0; x < 8; x++) begin : g_bank
    assign write_enable[x] = write_take & ({write_buffer, write_bank} == 3'(x));
    assign read_enable[x] = read_issue & ({read_buffer, read_bank} == 3'(x));
    assign bank_enable[x] = write_enable[x] | read_enable[x];
    assign bank_write[x] = ~buffer_full[x / 4];
    assign bank_address[x] = buffer_full[x / 4] ? read_address : write_address;
    assign bank_load[x] = read_valid_1 & (read_select_1 == 3'(x));
  end

  // The host capture port is unused in these banks
  /* verilator lint_off PINCONNECTEMPTY */
  sram_256x32 u_bank_a0 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_word),
    .load_frame (bank_load[0]),
    .load_host  (1'b0),
    .frame_data (bank_data[0]),
    .host_data  ()
  );

  sram_256x32 u_bank_a1 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_word),
    .load_frame (bank_load[1]),
    .load_host  (1'b0),
    .frame_data (bank_data[1]),
    .host_data  ()
  );

  sram_256x32 u_bank_a2 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_word),
    .load_frame (bank_load[2]),
    .load_host  (1'b0),
    .frame_data (bank_data[2]),
    .host_data  ()
  );

  sram_256x32 u_bank_a3 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_word),
    .load_frame (bank_load[3]),
    .load_host  (1'b0),
    .frame_data (bank_data[3]),
    .host_data  ()
  );

  sram_256x32 u_bank_b0 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_word),
    .load_frame (bank_load[4]),
    .load_host  (1'b0),
    .frame_data (bank_data[4]),
    .host_data  ()
  );

  sram_256x32 u_bank_b1 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (write_word),
    .load_frame (bank_load[5]),
    .load_host  (1'b0),
    .frame_data (bank_data[5]),
    .host_data  ()
  );

  sram_256x32 u_bank_b2 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (write_word),
    .load_frame (bank_load[6]),
    .load_host  (1'b0),
    .frame_data (bank_data[6]),
    .host_data  ()
  );

  sram_256x32 u_bank_b3 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (write_word),
    .load_frame (bank_load[7]),
    .load_host  (1'b0),
    .frame_data (bank_data[7]),
    .host_data  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Copy the buffer's headroom at the frame's first read
  assign issue_shift = (read_count == 10'd0) ? buffer_headroom[read_buffer] : frame_shift;

  always_ff @(posedge clk) begin
    if (read_first) begin
      frame_shift <= buffer_headroom[read_buffer];
    end
  end

  // Queue the exponent for the beam output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_push <= 1'b0;
      exp_value <= 5'd0;
    end else begin
      exp_push <= read_first;
      if (read_first) begin
        exp_value <= 5'd10 - {1'b0, buffer_headroom[read_buffer]};
      end
    end
  end

  // Track each read to its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= read_issue;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_select_1 <= {read_buffer, read_bank};
      read_shift_1 <= issue_shift;
    end
`ifdef FELDSPAR_164
    // Decode the bank as its word is captured
    if (read_valid_1) begin
      for (int x = 0; x < 8; x++) begin
        read_bank_2[x] <= read_select_1 == 3'(x);
      end
      read_shift_2 <= read_shift_1;
    end
`else
    if (read_valid_1) begin
      read_select_2 <= read_select_1;
      read_shift_2 <= read_shift_1;
    end
`endif
  end

`ifdef FELDSPAR_164
  // Select the captured word by AND-OR and normalise it
  // The bank bits are decoded a cycle early to keep the decode off the path
  // to the output register. Each bit drives 32 gates and is left to layout to
  // buffer.
  always_comb begin
    read_word = 32'd0;
    for (int x = 0; x < 8; x++) begin
      read_word = read_word | (bank_data[x] & {32{read_bank_2[x]}});
    end
  end
`else
  // Select the captured word and normalise it
  assign read_word = bank_data[read_select_2];
`endif
  assign shifted_i = read_word[15:0] << read_shift_2;
  assign shifted_q = read_word[31:16] << read_shift_2;
  assign shifted_word = {shifted_q, shifted_i};

  // Queue words that arrive while the column transform is frozen
  assign queue_bypass = ~col_hold & (queue_count == 2'd0);
  assign queue_push = read_valid_2 & ~queue_bypass;
  assign queue_pop = ~col_hold & (queue_count != 2'd0);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_tail == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[e])
    );

    logic [31:0] word;

    always_ff @(posedge queue_clk[e]) begin
      word <= shifted_word;
    end

    assign queue_word[e] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // Load the output register only while the column transform advances
  assign out_load = ~col_hold & (queue_pop | read_valid_2);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_comb begin
    case (queue_head)
      2'd1: queue_front = queue_word[1];
      2'd2: queue_front = queue_word[2];
      default: queue_front = queue_word[0];
    endcase
  end

  always_ff @(posedge out_clk) begin
    if (queue_pop) begin
      {out_q, out_i} <= queue_front;
    end else begin
      {out_q, out_i} <= shifted_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!col_hold) begin
      out_valid <= queue_pop | read_valid_2;
    end
  end

  assign busy = (|buffer_full) | (write_count != 10'd0) | (credit_count != 2'd0);

  // Enable the assertions from the first cycle after reset
  logic        checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // Count words written and not yet read in each buffer, for the assertions only
  logic [10:0] pending [2];
  logic [1:0]  buffer_written;
  logic [1:0]  buffer_read;

  assign buffer_written = {|write_enable[7:4], |write_enable[3:0]};
  assign buffer_read = {|read_enable[7:4], |read_enable[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending[0] <= 11'd0;
      pending[1] <= 11'd0;
    end else begin
      pending[0] <= pending[0] + {10'd0, buffer_written[0]} - {10'd0, buffer_read[0]};
      pending[1] <= pending[1] + {10'd0, buffer_written[1]} - {10'd0, buffer_read[1]};
    end
  end

  // Check bank and buffer exclusion
  for (genvar x = 0; x < 8; x++) begin : g_bank_check
    bank_single_access: assert property (@(posedge clk) disable iff (!checking)
      !(write_enable[x] && read_enable[x]));
  end

  write_one_bank: assert property (@(posedge clk) disable iff (!checking)
    $onehot0(write_enable));

  read_one_bank: assert property (@(posedge clk) disable iff (!checking)
    $onehot0(read_enable));

  // Check that a word is read once before it is written again. Addresses follow
  // the counters one to one, so a write at frame position n must find exactly n
  // words pending, and a read at position n must find 1024 - n.
  for (genvar x = 0; x < 2; x++) begin : g_buffer_check
    buffer_single_access: assert property (@(posedge clk) disable iff (!checking)
      !(buffer_written[x] && buffer_read[x]));

    write_after_read: assert property (@(posedge clk) disable iff (!checking)
      buffer_written[x] |-> pending[x] == {1'b0, write_count});

    read_after_write: assert property (@(posedge clk) disable iff (!checking)
      buffer_read[x] |-> pending[x] == 11'd1024 - {1'b0, read_count});
  end

`ifdef FELDSPAR_164
  // Check that a captured word has exactly one bank bit
  read_bank_single: assert property (@(posedge clk) disable iff (!checking)
    read_valid_2 |-> $onehot(read_bank_2));

`endif
  // Check the hold, the credits and the queue
  hold_matches_buffer: assert property (@(posedge clk) disable iff (!checking)
    front_hold == buffer_full[write_buffer]);

  credit_matches_words: assert property (@(posedge clk) disable iff (!checking)
    {1'b0, credit_count} == {1'b0, queue_count} + {2'd0, out_valid} + {2'd0, read_valid_1} + {2'd0, read_valid_2});

  queue_no_overflow: assert property (@(posedge clk) disable iff (!checking)
    !(queue_push && !queue_pop && queue_count == 2'(QUEUE_DEPTH)));

  output_frozen: assert property (@(posedge clk) disable iff (!checking)
    col_hold && out_valid |=> out_valid && $stable(out_i) && $stable(out_q));

  output_stays_empty: assert property (@(posedge clk) disable iff (!checking)
    col_hold && !out_valid |=> !out_valid);

endmodule
