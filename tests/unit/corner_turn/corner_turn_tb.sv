// Corner-turn and beam-output unit bench

`timescale 1ns/1ps

module corner_turn_tb;

  localparam int MAX_FRAMES = 48;
  localparam int STAND_IN_STAGES = 40;
  localparam int STALL_CYCLES = 300;
  localparam int PHASES = 7;
  localparam int ERROR_LIMIT = 10;

  // Level kinds of a frame
  localparam int LOUD = 0;
  localparam int QUIET = 1;
  localparam int ANY_LEVEL = 2;
  localparam int SILENT = 3;
  localparam int SPIKE = 4;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;

  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        front_hold;
  logic        col_hold;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        exp_push;
  logic [4:0]  exp_value;
  logic        corner_busy;

  logic        col_valid;
  logic [15:0] col_i;
  logic [15:0] col_q;

  logic        beam_valid;
  logic        beam_ready;
  logic [15:0] beam_i;
  logic [15:0] beam_q;
  logic [4:0]  beam_exp;
  logic        beam_first;
  logic        beam_last;
  logic        frame_done;
  logic [4:0]  frame_exp;
  logic        output_busy;

  always #5 clk = ~clk;

  corner_turn u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .front_hold (front_hold),
    .col_hold   (col_hold),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .exp_push   (exp_push),
    .exp_value  (exp_value),
    .busy       (corner_busy)
  );

  beam_output u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (col_valid),
    .in_i       (col_i),
    .in_q       (col_q),
    .exp_push   (exp_push),
    .exp_value  (exp_value),
    .col_hold   (col_hold),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
    .beam_i     (beam_i),
    .beam_q     (beam_q),
    .beam_exp   (beam_exp),
    .beam_first (beam_first),
    .beam_last  (beam_last),
    .frame_done (frame_done),
    .frame_exp  (frame_exp),
    .busy       (output_busy)
  );

  // Stand in for the column transform with a pipeline that freezes under col_hold
  logic [STAND_IN_STAGES-1:0] stand_valid;
  logic [31:0] stand_word [STAND_IN_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stand_valid <= '0;
    end else if (!col_hold) begin
      stand_valid <= {stand_valid[STAND_IN_STAGES-2:0], out_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!col_hold) begin
      stand_word[0] <= {out_q, out_i};
      for (int s = 1; s < STAND_IN_STAGES; s++) begin
        stand_word[s] <= stand_word[s-1];
      end
    end
  end

  assign col_valid = stand_valid[STAND_IN_STAGES-1];
  assign col_i = stand_word[STAND_IN_STAGES-1][15:0];
  assign col_q = stand_word[STAND_IN_STAGES-1][31:16];

  // Reference frames
  logic [15:0] frame_i [MAX_FRAMES][1024];
  logic [15:0] frame_q [MAX_FRAMES][1024];
  int          frame_kind [MAX_FRAMES];
  int          frame_headroom [MAX_FRAMES];
  int          frames_made;

  // Traffic settings of the running phase
  int          gap_mode;
  int          ready_mode;
  int          stall_mode;
  int          send_limit;

  int          cycle;
  int          errors;

  // Source state
  int          source_frame;
  int          source_word;
  int          gap_left;

  // Sink and checker state
  int          stall_left;
  int          stall_wait;
  int          corner_frame;
  int          corner_word;
  int          beam_frame;
  int          beam_word;
  int          pushes_seen;
  int          done_seen;
  logic        last_transfer;

  // Coverage and measurements
  int          cover_shared_last;
  int          cover_complete_while_reading;
  int          cover_front_hold;
  int          cover_queue_full;
  int          cover_col_hold;
  int          cover_stalls;
  int          cover_column_stall [2];
  int          cover_quiet_after_loud;
  int          last_write_cycle [MAX_FRAMES];
  int          first_read_cycle [MAX_FRAMES];
  int          first_out_cycle [MAX_FRAMES];
  int          first_col_cycle [MAX_FRAMES];
  int          first_beam_cycle [MAX_FRAMES];
  int          last_beam_cycle [MAX_FRAMES];
  int          writes_seen;
  int          reads_started;
  int          cols_seen;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Draw one component of the given level kind
  function automatic logic [15:0] draw(input int kind, input int bits);
    logic [31:0] raw;
    raw = $urandom;
    case (kind)
      LOUD: return raw[15:0];
      SILENT: return 16'd0;
      default: begin
        if (bits >= 15) begin
          return raw[15:0];
        end
        return 16'($signed(raw[15:0]) >>> (15 - bits));
      end
    endcase
  endfunction

  // Compute h from plan.rst: n(v), the OR over the frame, its bit length L
  function automatic int compute_headroom(input int f);
    int seen;
    int length;
    int value;
    seen = 0;
    for (int n = 0; n < 1024; n++) begin
      value = int'($signed(frame_i[f][n]));
      seen = seen | (value < 0 ? -value - 1 : value);
      value = int'($signed(frame_q[f][n]));
      seen = seen | (value < 0 ? -value - 1 : value);
    end
    length = 0;
    while ((seen >> length) != 0) begin
      length++;
    end
    return (15 - length) < 10 ? 15 - length : 10;
  endfunction

  // Make a frame of the given kind
  task automatic make_frame(input int kind);
    int f;
    int bits;
    int spot;
    f = frames_made;
    if (f >= MAX_FRAMES) begin
      $fatal(1, "bench: more than %0d frames", MAX_FRAMES);
    end
    bits = (kind == QUIET) ? int'($urandom_range(4, 0)) : int'($urandom_range(15, 0));
    for (int n = 0; n < 1024; n++) begin
      frame_i[f][n] = (kind == SPIKE) ? 16'd0 : draw(kind, bits);
      frame_q[f][n] = (kind == SPIKE) ? 16'd0 : draw(kind, bits);
    end
    if (kind == SPIKE) begin
      spot = int'($urandom_range(1023, 0));
      if ($urandom_range(1, 0) == 0) begin
        frame_i[f][spot] = draw(ANY_LEVEL, bits);
      end else begin
        frame_q[f][spot] = draw(ANY_LEVEL, bits);
      end
    end
    if (kind == LOUD && $urandom_range(1, 0) == 0) begin
      frame_i[f][$urandom_range(1023, 0)] = 16'h8000;
    end
    frame_kind[f] = kind;
    frame_headroom[f] = compute_headroom(f);
    frames_made++;
  endtask

  // Give word j of frame f as the column order of plan.rst expects it
  function automatic logic [31:0] expected_word(input int f, input int j);
    logic [4:0] column;
    logic [4:0] row;
    int         index;
    logic [15:0] value_i;
    logic [15:0] value_q;
    int          h;
    column = 5'(j / 32);
    row = bitrev5(5'(j % 32));
    index = int'(row) * 32 + int'(bitrev5(column));
    h = frame_headroom[f];
    value_i = frame_i[f][index] << h;
    value_q = frame_q[f][index] << h;
    if (($signed(value_i) >>> h) != $signed(frame_i[f][index]) || ($signed(value_q) >>> h) != $signed(frame_q[f][index])) begin
      $fatal(1, "bench: reference shift overflows in frame %0d word %0d", f, j);
    end
    return {value_q, value_i};
  endfunction

  task automatic report_error(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "bench: %0d errors, stopping", errors);
    end
  endtask

  // Drive the row side; under front_hold the row transform is frozen
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_i <= 16'd0;
      in_q <= 16'd0;
      source_frame = 0;
      source_word = 0;
      gap_left = 0;
    end else if (!front_hold) begin
      if (in_valid) begin
        source_word++;
        if (source_word == 1024) begin
          source_word = 0;
          source_frame++;
        end
      end
      if (gap_left == 0) begin
        case (gap_mode)
          1: gap_left = ($urandom_range(9, 0) < 3) ? 1 : 0;
          2: gap_left = ($urandom_range(99, 0) < 2) ? int'($urandom_range(40, 1)) : 0;
          3: gap_left = (source_word == 0 && in_valid) ? int'($urandom_range(20, 10)) : 0;
          default: gap_left = 0;
        endcase
      end
      if (source_frame < send_limit && gap_left == 0) begin
        in_valid <= 1'b1;
        in_i <= frame_i[source_frame][source_word];
        in_q <= frame_q[source_frame][source_word];
      end else begin
        in_valid <= 1'b0;
        in_i <= 16'($urandom);
        in_q <= 16'($urandom);
        if (gap_left > 0) begin
          gap_left--;
        end
      end
    end
  end

  // Drive beam_ready, with stalls started from the reader position
  always @(posedge clk) begin
    if (!rst_n) begin
      beam_ready <= 1'b0;
      stall_left = 0;
      stall_wait = 0;
    end else begin
      if (u_dut.read_issue && stall_left == 0) begin
        if (stall_mode == 1 && u_dut.read_count == 10'(31 * 32 + 8)) begin
          stall_left = STALL_CYCLES;
          cover_stalls++;
          cover_column_stall[u_dut.read_buffer]++;
        end
        if (stall_mode == 2 && u_dut.read_count == 10'd500 && frame_kind[reads_started - 1] == LOUD) begin
          stall_left = STALL_CYCLES;
          cover_stalls++;
        end
      end
      // Freeze the column side as the reader runs dry, until just after it restarts
      if (stall_mode == 3 && u_dut.read_last) begin
        stall_wait = (reads_started % 2 == 0) ? 2 : int'($urandom_range(4, 1));
      end
      if (stall_mode == 3 && u_dut.read_first && stall_left > 0) begin
        stall_left = int'($urandom_range(8, 3));
      end
      if (stall_wait > 0) begin
        stall_wait--;
        if (stall_wait == 0) begin
          stall_left = STALL_CYCLES;
        end
      end
      if (stall_left > 0) begin
        stall_left--;
        beam_ready <= 1'b0;
      end else begin
        case (ready_mode)
          1: beam_ready <= $urandom_range(9, 0) < 6;
          2: beam_ready <= ~beam_ready;
          default: beam_ready <= 1'b1;
        endcase
      end
    end
  end

  // Check every word, exponent and flag against the reference
  always @(posedge clk) begin
    logic [31:0] expect_word;
    if (!rst_n) begin
      corner_frame = 0;
      corner_word = 0;
      beam_frame = 0;
      beam_word = 0;
      pushes_seen = 0;
      done_seen = 0;
      writes_seen = 0;
      reads_started = 0;
      cols_seen = 0;
      last_transfer = 1'b0;
    end else begin
      cycle++;

      // Control outputs are known from reset on
      if ($isunknown({front_hold, out_valid, exp_push, exp_value, corner_busy, col_hold, beam_valid, beam_i, beam_q, beam_exp,
                      beam_first, beam_last, frame_done, frame_exp, output_busy})) begin
        report_error("unknown value on a control output or a beam port");
      end
      if (out_valid && $isunknown({out_i, out_q})) begin
        report_error("unknown corner-turn word");
      end

      // Writer and reader events
      if (u_dut.write_last) begin
        last_write_cycle[writes_seen] = cycle;
        writes_seen++;
        if (u_dut.read_count != 10'd0) begin
          cover_complete_while_reading++;
          if (frame_kind[writes_seen - 1] == QUIET && frame_kind[reads_started - 1] == LOUD) begin
            cover_quiet_after_loud++;
          end
        end
      end
      if (u_dut.read_first) begin
        first_read_cycle[reads_started] = cycle;
        reads_started++;
      end
      if (u_dut.write_last && u_dut.read_last) begin
        cover_shared_last++;
      end
      if (front_hold) begin
        cover_front_hold++;
      end
      if (col_hold) begin
        cover_col_hold++;
      end
      if (u_dut.queue_count == 2'd3) begin
        cover_queue_full++;
      end

      // Exponent pushes
      if (exp_push) begin
        if (pushes_seen >= frames_made) begin
          report_error("exponent pushed for a frame that was never sent");
        end else if (int'(exp_value) != 10 - frame_headroom[pushes_seen]) begin
          report_error($sformatf("frame %0d exp_value %0d, expected %0d", pushes_seen, exp_value, 10 - frame_headroom[pushes_seen]));
        end
        pushes_seen++;
      end

      // Corner-turn output as the column transform takes it
      if (out_valid && !col_hold) begin
        if (corner_frame >= frames_made) begin
          report_error("corner turn sent a word of a frame that was never sent");
        end else begin
          expect_word = expected_word(corner_frame, corner_word);
          if ({out_q, out_i} !== expect_word) begin
            report_error($sformatf("frame %0d corner word %0d is %08h, expected %08h", corner_frame, corner_word, {out_q, out_i}, expect_word));
          end
          if (corner_word == 0) begin
            first_out_cycle[corner_frame] = cycle;
          end
        end
        corner_word++;
        if (corner_word == 1024) begin
          corner_word = 0;
          corner_frame++;
        end
      end

      // Beam output input side, for its latency
      if (col_valid && !col_hold) begin
        if (cols_seen % 1024 == 0) begin
          first_col_cycle[cols_seen / 1024] = cycle;
        end
        cols_seen++;
      end

      // Beam port transfers
      if (beam_valid && beam_ready) begin
        if (beam_frame >= frames_made) begin
          report_error("beam of a frame that was never sent");
        end else begin
          expect_word = expected_word(beam_frame, beam_word);
          if ({beam_q, beam_i} !== expect_word) begin
            report_error($sformatf("frame %0d beam %0d is %08h, expected %08h", beam_frame, beam_word, {beam_q, beam_i}, expect_word));
          end
          if (beam_first !== (beam_word == 0) || beam_last !== (beam_word == 1023)) begin
            report_error($sformatf("frame %0d beam %0d has first %b last %b", beam_frame, beam_word, beam_first, beam_last));
          end
          if (int'(beam_exp) != 10 - frame_headroom[beam_frame]) begin
            report_error($sformatf("frame %0d beam %0d has beam_exp %0d, expected %0d", beam_frame, beam_word, beam_exp, 10 - frame_headroom[beam_frame]));
          end
          if (beam_word == 0) begin
            first_beam_cycle[beam_frame] = cycle;
          end
          if (beam_word == 1023) begin
            last_beam_cycle[beam_frame] = cycle;
          end
        end
        beam_word++;
        if (beam_word == 1024) begin
          beam_word = 0;
          beam_frame++;
        end
      end

      // frame_done follows the last transfer by one cycle
      if (frame_done !== last_transfer) begin
        report_error($sformatf("frame_done is %b, expected %b", frame_done, last_transfer));
      end
      if (frame_done) begin
        if (int'(frame_exp) != 10 - frame_headroom[done_seen]) begin
          report_error($sformatf("frame %0d frame_exp %0d, expected %0d", done_seen, frame_exp, 10 - frame_headroom[done_seen]));
        end
        done_seen++;
      end
      last_transfer = beam_valid && beam_ready && beam_last;
    end
  end

  // Phase settings: name, frames, gaps, ready pattern, stalls
  string phase_name [PHASES] = '{"streaming", "gaps", "toggle", "column 31 stalls", "levels", "restart", "mixed"};
  int    phase_frames [PHASES] = '{5, 6, 4, 4, 6, 12, 6};
  int    phase_gaps [PHASES] = '{0, 1, 1, 0, 0, 3, 2};
  int    phase_ready [PHASES] = '{0, 1, 2, 0, 0, 0, 1};
  int    phase_stall [PHASES] = '{0, 0, 0, 1, 2, 3, 0};

  // Pick the level of each frame of a phase
  function automatic int phase_kind(input int phase, input int n);
    if (phase == 4) begin
      return (n % 2 == 0) ? LOUD : QUIET;
    end
    if (phase == 0) begin
      return (n == 0) ? LOUD : (n == 1) ? QUIET : (n == 2) ? SILENT : (n == 3) ? SPIKE : ANY_LEVEL;
    end
    return int'($urandom_range(4, 0));
  endfunction

  // Check the latency and rate of the streaming phase
  task automatic check_streaming(input int first, input int count);
    for (int f = first; f < first + count; f++) begin
      if (first_read_cycle[f] - last_write_cycle[f] != 1) begin
        report_error($sformatf("frame %0d first read %0d cycles after its last write", f, first_read_cycle[f] - last_write_cycle[f]));
      end
      if (f > first && first_beam_cycle[f] - first_beam_cycle[f-1] != 1024) begin
        report_error($sformatf("frame %0d first beam %0d cycles after the previous one", f, first_beam_cycle[f] - first_beam_cycle[f-1]));
      end
    end
    if (last_beam_cycle[first + count - 1] - first_beam_cycle[first] + 1 != count * 1024) begin
      report_error("streaming beams were not continuous");
    end
    if (cover_front_hold != 0) begin
      report_error($sformatf("front_hold high for %0d cycles in streaming traffic", cover_front_hold));
    end
    $display("  last write to first read: %0d cycle", first_read_cycle[first] - last_write_cycle[first]);
    $display("  last write to first corner-turn word: %0d cycles", first_out_cycle[first] - last_write_cycle[first]);
    $display("  beam output, word taken to beam offered: %0d cycle", first_beam_cycle[first] - first_col_cycle[first]);
    $display("  cycles per frame: %0d", first_beam_cycle[first + 1] - first_beam_cycle[first]);
  endtask

  initial begin
    int seed;
    int deadline;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("corner_turn_tb: seed %0d", seed);

    cycle = 0;
    errors = 0;
    frames_made = 0;
    send_limit = 0;
    gap_mode = 0;
    ready_mode = 0;
    stall_mode = 0;
    cover_shared_last = 0;
    cover_complete_while_reading = 0;
    cover_front_hold = 0;
    cover_queue_full = 0;
    cover_col_hold = 0;
    cover_stalls = 0;
    cover_column_stall = '{0, 0};
    cover_quiet_after_loud = 0;
    scan_en = 1'b0;

    // Assert the reset with an edge, so that registers of any start value see it
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      int first;
      first = frames_made;
      for (int n = 0; n < phase_frames[phase]; n++) begin
        make_frame(phase_kind(phase, n));
      end
      gap_mode = phase_gaps[phase];
      ready_mode = phase_ready[phase];
      stall_mode = phase_stall[phase];
      send_limit = frames_made;
      $display("phase %0d, %s: frames %0d to %0d", phase, phase_name[phase], first, frames_made - 1);

      // Wait for the phase's last beam
      deadline = cycle + phase_frames[phase] * 4000 + 2000;
      while (done_seen < frames_made) begin
        @(posedge clk);
        if (cycle > deadline) begin
          $fatal(1, "bench: phase %s timed out with %0d of %0d frames done", phase_name[phase], done_seen, frames_made);
        end
      end
      $display("  done at cycle %0d, errors %0d", cycle, errors);
      if (phase == 0) begin
        check_streaming(first, phase_frames[phase]);
      end
      repeat (20) @(posedge clk);
    end

    // Check that everything drained and every case was reached
    if (pushes_seen != frames_made || beam_frame != frames_made || corner_frame != frames_made) begin
      report_error($sformatf("frames %0d, pushes %0d, corner frames %0d, beam frames %0d", frames_made, pushes_seen, corner_frame, beam_frame));
    end
    if (corner_busy || output_busy || out_valid || beam_valid || col_hold || front_hold) begin
      report_error("units not idle after the last frame");
    end
    $display("coverage: shared last read and write %0d, frame completed while reading %0d, quiet frame completed while a loud one is read %0d",
      cover_shared_last, cover_complete_while_reading, cover_quiet_after_loud);
    $display("coverage: front_hold cycles %0d, col_hold cycles %0d, queue full %0d, column 31 stalls in A %0d and B %0d, all stalls %0d",
      cover_front_hold, cover_col_hold, cover_queue_full, cover_column_stall[0], cover_column_stall[1], cover_stalls);
    if (cover_shared_last == 0 || cover_complete_while_reading == 0 || cover_quiet_after_loud == 0 || cover_front_hold == 0 || cover_queue_full == 0
        || cover_column_stall[0] == 0 || cover_column_stall[1] == 0) begin
      report_error("a required traffic case was not reached");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d frames, %0d cycles", frames_made, cycle);
    $finish;
  end

endmodule
