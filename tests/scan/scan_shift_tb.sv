// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int HCLK_CHAIN = 7;
  localparam int MARKER = 10;
  localparam real PERIOD = 40.0;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        smp_ready;
  logic        beam_valid;
  logic [15:0] beam_i;
  logic [15:0] beam_q;
  logic [4:0]  beam_exp;
  logic        beam_first;
  logic        beam_last;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  int length [CHAINS];
  int errors;

  feldspar_bf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (1'b0),
    .smp_ready  (smp_ready),
    .smp_i      (12'd0),
    .smp_q      (12'd0),
    .smp_first  (1'b0),
    .smp_bin    (8'd0),
    .smp_zone   (7'd0),
    .beam_valid (beam_valid),
    .beam_ready (1'b0),
    .beam_i     (beam_i),
    .beam_q     (beam_q),
    .beam_exp   (beam_exp),
    .beam_first (beam_first),
    .beam_last  (beam_last),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (13'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hmastlock  (1'b0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata)
  );

  // Pattern bit t of chain k: five ones, a zero, the chain number, a zero, then 0011 repeated.
  // Five ones occur nowhere else, so a chain one flop longer or shorter misplaces them.
  function automatic logic pattern_bit(int k, int t);
    if (t < 5) return 1'b1;
    if (t == 5) return 1'b0;
    if (t < 9) return k[8 - t];
    if (t == 9) return 1'b0;
    return ((t - MARKER) % 4) >= 2;
  endfunction

  // Give one shift cycle: scan_in set, selected clocks pulsed, scan_out strobed before the next cycle
  task automatic shift_cycle(input logic pulse_clk, input logic pulse_hclk, input int cycle,
                             ref logic [7:0] captured);
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = pattern_bit(k, cycle);
    #(PERIOD / 4);
    clk  = pulse_clk;
    hclk = pulse_hclk;
    #(PERIOD / 2);
    clk  = 1'b0;
    hclk = 1'b0;
    #(PERIOD / 4 - 1.0);
    captured = scan_out;
    #1.0;
  endtask

  // Shift a pattern through the selected chains and compare every bit on scan_out
  task automatic flush(input string name, input logic pulse_clk, input logic pulse_hclk, input logic [7:0] selected);
    int span;
    int total;
    int phase_errors;
    logic [7:0] captured;
    logic [7:0] held;
    logic expected;

    span = 0;
    for (int k = 0; k < CHAINS; k++)
      if (selected[k] && length[k] > span)
        span = length[k];
    total = 2 * span + MARKER;
    phase_errors = 0;
    held = scan_out;
    $display("scan: %s: %0d shift cycles, chains %b", name, total, selected);
    for (int cycle = 0; cycle < total; cycle++) begin
      shift_cycle(pulse_clk, pulse_hclk, cycle, captured);
      for (int k = 0; k < CHAINS; k++) begin
        if (selected[k]) begin
          if (cycle + 1 >= length[k] && cycle + 1 - length[k] < span + MARKER) begin
            expected = pattern_bit(k, cycle + 1 - length[k]);
            if (captured[k] !== expected) begin
              phase_errors++;
              if (phase_errors <= 10)
                $display("scan: %s: chain %0d after %0d edges gives %b, expected %b",
                         name, k, cycle + 1, captured[k], expected);
            end
          end
        end else if (captured[k] !== held[k]) begin
          phase_errors++;
          if (phase_errors <= 10)
            $display("scan: %s: chain %0d moved without its clock after %0d edges", name, k, cycle + 1);
        end
      end
    end
    $display("scan: %s: %0d mismatches", name, phase_errors);
    errors += phase_errors;
  endtask

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    errors = 0;

    // Read the expected lengths
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("scan: no length for chain %0d (+length%0d=N)", k, k);
        $display("SCAN FAIL");
        $fatal(1, "chain length missing");
      end
      $display("scan: chain %0d expects %0d flops", k, length[k]);
    end

    // Balance of the clk chains
    begin
      int shortest;
      int longest;
      shortest = length[0];
      longest = length[0];
      for (int k = 1; k < HCLK_CHAIN; k++) begin
        shortest = length[k] < shortest ? length[k] : shortest;
        longest = length[k] > longest ? length[k] : longest;
      end
      if (longest - shortest > 1) begin
        $display("scan: clk chains range from %0d to %0d flops", shortest, longest);
        errors++;
      end
    end

    #(PERIOD);

    // Both clocks, then each alone to show which chains each clock moves
    flush("both clocks", 1'b1, 1'b1, 8'hff);
    flush("clk alone", 1'b1, 1'b0, 8'h7f);
    flush("hclk alone", 1'b0, 1'b1, 8'h80);

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d errors", errors);
      $display("SCAN FAIL");
      $fatal(1, "scan chains broken");
    end
    $finish;
  end

endmodule
