// Reset unknown-state bench

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 7.1806;
  localparam real HCLK_PERIOD = 20.0;
  localparam int RESET_HCLK_CYCLES = 6;
  localparam int RUN_HCLK_CYCLES = 40;
  localparam int STATUS_READ_HCLK_CYCLES = 10;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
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
  logic        hsel;
  logic [12:0] haddr;
  logic [1:0]  htrans;
  logic [31:0] status;
  logic        waited;

  logic        checking;
  int          clk_checks;
  int          hclk_checks;
  int          errors;

  // The detector stalls, so an output flop that reset left unknown keeps its state
  feldspar_bf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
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
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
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

  // Free-running clocks, hclk offset so the edges drift apart
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #3.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Report an unknown control output
  task automatic check_known(input string name, input logic value, input string clock_name);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("xprop: %s is %b at %0t ps (%s edge)", name, value, $time, clock_name);
    end
  endtask

  // Check the sample-side outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      check_known("smp_ready", smp_ready, "clk");
      check_known("beam_valid", beam_valid, "clk");
      check_known("beam_first", beam_first, "clk");
      check_known("beam_last", beam_last, "clk");
    end
  end

  // Check the bus outputs in the middle of each hclk cycle
  always @(negedge hclk) begin
    if (checking) begin
      hclk_checks++;
      check_known("hreadyout", hreadyout, "hclk");
      check_known("hresp", hresp, "hclk");
    end
  end

  initial begin
    checking = 1'b0;
    hsel = 1'b0;
    haddr = 13'd0;
    htrans = 2'd0;
    clk_checks = 0;
    hclk_checks = 0;
    errors = 0;

    // Assert both resets from the start with the clocks running
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("xprop: both resets asserted for %0d hclk cycles", RESET_HCLK_CYCLES);
    repeat (RESET_HCLK_CYCLES - 1) @(posedge hclk);
    checking = 1'b1;
    @(posedge hclk);

    // Release hresetn after an hclk edge as the bus system does, and rst_n at any time
    #1.0;
    hresetn = 1'b1;
    #2.7;
    rst_n = 1'b1;
    $display("xprop: resets released at %0t ps", $time);

    // Read STATUS once the clk domain is out of reset: every bit must be known and at its reset value
    repeat (STATUS_READ_HCLK_CYCLES) @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    haddr = 13'h004;
    htrans = 2'd2;
    @(posedge hclk);
    #1.0;
    hsel = 1'b0;
    htrans = 2'd0;
    status = 'x;
    waited = 1'b0;
    for (int cycle = 0; cycle < 100 && $isunknown(status); cycle++) begin
      @(negedge hclk);
      if (hreadyout === 1'b0) begin
        waited = 1'b1;
      end else if (waited && hreadyout === 1'b1) begin
        status = hrdata;
        if (hresp !== 1'b0) begin
          errors++;
          $display("xprop: the STATUS read got ERROR");
        end
      end
    end
    if (!waited) begin
      errors++;
      $display("xprop: the STATUS read never waited for the clk domain");
    end
    $display("xprop: STATUS read %h", status);
    if ($isunknown(status) || status !== 32'd0) begin
      errors++;
      $display("xprop: STATUS is %b after reset, not 0", status);
    end

    repeat (RUN_HCLK_CYCLES) @(posedge hclk);
    #1.0;
    $display("xprop: %0d clk and %0d hclk edges checked, %0d unknown outputs", clk_checks, hclk_checks, errors);
    if (clk_checks == 0 || hclk_checks == 0)
      errors++;
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $fatal(1, "unknown control outputs");
    end
    $finish;
  end

endmodule
