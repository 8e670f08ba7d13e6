// Transform unit testbench

`timescale 1ns / 1ps

module tb_fft;

  logic        clk;
  logic        rst_n;
  logic        hold;
  logic        in_valid;
  logic [15:0] dif_in_i;
  logic [15:0] dif_in_q;
  logic [15:0] dit_in_i;
  logic [15:0] dit_in_q;
  logic        dif_out_valid;
  logic [15:0] dif_out_i;
  logic [15:0] dif_out_q;
  logic        dif_busy;
  logic        dit_out_valid;
  logic [15:0] dit_out_i;
  logic [15:0] dit_out_q;
  logic        dit_busy;

  string       run_dir;
  int          trace;
  int          cycle;
  int          errors;
  logic [31:0] dif_expected [$];
  logic [31:0] dit_expected [$];
  int          dif_in_flight;
  int          dit_in_flight;
  int          dif_taken;
  int          dit_taken;

  fft32_dif u_dif (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .hold      (hold),
    .in_valid  (in_valid),
    .in_i      (dif_in_i),
    .in_q      (dif_in_q),
    .out_valid (dif_out_valid),
    .out_i     (dif_out_i),
    .out_q     (dif_out_q),
    .busy      (dif_busy)
  );

  fft32_dit u_dit (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .hold      (hold),
    .in_valid  (in_valid),
    .in_i      (dit_in_i),
    .in_q      (dit_in_q),
    .out_valid (dit_out_valid),
    .out_i     (dit_out_i),
    .out_q     (dit_out_q),
    .busy      (dit_busy)
  );

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Read the expected words
  task automatic load_expected(input string name, ref logic [31:0] words [$]);
    int          fd;
    logic [15:0] word_i;
    logic [15:0] word_q;
    fd = $fopen({run_dir, "/expected_", name, ".txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open the expected words of %s", name);
    end
    while ($fscanf(fd, "%h %h", word_i, word_q) == 2) begin
      words.push_back({word_i, word_q});
    end
    $fclose(fd);
    $display("tb: %0d expected words for %s", words.size(), name);
  endtask

  // Compare one transform's output and busy
  task automatic check_port(input string name, input logic out_valid, input logic [15:0] out_i,
                            input logic [15:0] out_q, input logic busy, ref logic [31:0] words [$],
                            ref int in_flight, ref int taken);
    if ($isunknown(out_valid) || $isunknown(busy)) begin
      $error("%s: unknown out_valid or busy in cycle %0d", name, cycle);
      errors++;
    end
    if (busy !== (in_flight != 0)) begin
      $error("%s: busy %b with %0d words in flight in cycle %0d", name, busy, in_flight, cycle);
      errors++;
    end
    if (out_valid === 1'b1 && !hold) begin
      if (words.size() == 0) begin
        $error("%s: extra word %h %h in cycle %0d", name, out_i, out_q, cycle);
        errors++;
      end else begin
        if ({out_i, out_q} !== words[0]) begin
          $error("%s: word %0d is %h %h, expected %h %h", name, taken, out_i, out_q,
                 words[0][31:16], words[0][15:0]);
          errors++;
        end
        void'(words.pop_front());
      end
      $fdisplay(trace, "%s out %0d", name, cycle);
      taken++;
      in_flight--;
    end
    if (in_valid && !hold) begin
      $fdisplay(trace, "%s in %0d", name, cycle);
      in_flight++;
    end
  endtask

  // Watch both transforms at each edge
  always @(posedge clk) begin
    if (rst_n) begin
      check_port("dif", dif_out_valid, dif_out_i, dif_out_q, dif_busy, dif_expected, dif_in_flight, dif_taken);
      check_port("dit", dit_out_valid, dit_out_i, dit_out_q, dit_busy, dit_expected, dit_in_flight, dit_taken);
      cycle++;
    end
  end

  // Drive the stimulus
  initial begin
    int fd;
    int hold_bit;
    int valid_bit;
    logic [15:0] words [4];

    if (!$value$plusargs("dir=%s", run_dir)) begin
      $fatal(1, "give the run folder as +dir=PATH");
    end
    load_expected("dif", dif_expected);
    load_expected("dit", dit_expected);
    trace = $fopen({run_dir, "/trace.txt"}, "w");
    fd = $fopen({run_dir, "/stimulus.txt"}, "r");
    if (fd == 0 || trace == 0) begin
      $fatal(1, "cannot open the stimulus or the trace");
    end

    cycle = 0;
    errors = 0;
    dif_in_flight = 0;
    dit_in_flight = 0;
    dif_taken = 0;
    dit_taken = 0;
    rst_n = 1'b0;
    hold = 1'b0;
    in_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(fd, "%d %d %h %h %h %h", hold_bit, valid_bit, words[0], words[1], words[2], words[3]) == 6) begin
      @(negedge clk);
      hold = hold_bit[0];
      in_valid = valid_bit[0];
      dif_in_i = words[0];
      dif_in_q = words[1];
      dit_in_i = words[2];
      dit_in_q = words[3];
      if (cycle % 2000 == 0) begin
        $display("tb: cycle %0d, %0d and %0d words out", cycle, dif_taken, dit_taken);
      end
    end
    @(negedge clk);
    hold = 1'b0;
    in_valid = 1'b0;
    @(negedge clk);
    $fclose(fd);
    $fclose(trace);

    // Every expected word must have left
    if (dif_expected.size() != 0 || dit_expected.size() != 0) begin
      $error("words missing: %0d of dif, %0d of dit", dif_expected.size(), dit_expected.size());
      errors++;
    end
    if (dif_busy !== 1'b0 || dit_busy !== 1'b0) begin
      $error("busy still set after the silence");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tb: FAIL, %0d errors in %0d cycles", errors, cycle);
    end
    $display("tb: PASS, %0d and %0d words matched in %0d cycles", dif_taken, dit_taken, cycle);
    $finish;
  end

endmodule
