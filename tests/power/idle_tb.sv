// Feldspar-BF idle power bench
//
// Holds the block in its three idle states, for the project's own power runs (scripts/power_states.py):
//   off   out of reset, CTRL.enable clear, no host access, no sample offered
//   held  CTRL.enable still clear, a sample held at the port with smp_valid high, which must not be taken
//   on    CTRL.enable set by one AHB write (read back as 1), no sample offered
// In both, beam_ready is high, scan_en and test_mode are low, and both clocks run: clk at +period_ns
// (7.1806 ns unless given) and hclk at 20 ns. Each state lasts +idle_cycles clk cycles (4,000 unless
// given), after 64 settling cycles, and the bench prints its edges as 'MARK name time_ns'. No
// configuration is written: the calibration table, zones and BIN registers keep their reset or
// unknown contents, which no idle cycle reads.

`timescale 1ns/1ps

module idle_tb;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic        smp_valid;
  wire         smp_ready;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_first;
  logic [7:0]  smp_bin;
  logic [6:0]  smp_zone;
  wire         beam_valid;
  logic        beam_ready;
  wire  [15:0] beam_i;
  wire  [15:0] beam_q;
  wire  [4:0]  beam_exp;
  wire         beam_first;
  wire         beam_last;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [12:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;

  feldspar_bf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_first  (smp_first),
    .smp_bin    (smp_bin),
    .smp_zone   (smp_zone),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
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
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata)
  );

  // A single slave on the bus: its ready is the bus's
  assign hready = hreadyout;

  localparam logic [12:0] ADDR_CTRL = 13'h000;
  localparam int          SETTLE    = 64;
  localparam int          WAIT_MAX  = 64;

  real clk_period_ns;
  int  idle_cycles;
  int  errors;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.1806;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #10.0 hclk = ~hclk;
  end

  task automatic fail(input string text);
    $display("BENCH FAIL: %s", text);
    errors++;
  endtask

  // One single AHB transfer; returns the read data
  task automatic ahb_access(input logic write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic response);
    int waited;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hready !== 1'b1 && waited < WAIT_MAX);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hready !== 1'b1 && waited < WAIT_MAX);
    if (waited >= WAIT_MAX)
      fail($sformatf("no response to the access of 0x%04h in %0d hclk cycles", address, WAIT_MAX));
    read_data = hrdata;
    response = hresp;
  endtask

  task automatic mark(input string name);
    $display("MARK %s %0.3f", name, $realtime);
  endtask

  task automatic hold(input string name);
    repeat (SETTLE) @(posedge clk);
    mark({name, "_start_ns"});
    repeat (idle_cycles) begin
      @(posedge clk);
      if (smp_ready === 1'bx || beam_valid !== 1'b0)
        fail($sformatf("%s: beam_valid %b, smp_ready %b in an idle cycle", name, beam_valid, smp_ready));
      if (smp_valid && smp_ready)
        fail($sformatf("%s: a sample was taken with CTRL.enable clear", name));
    end
    mark({name, "_end_ns"});
  endtask

  initial begin
    logic [31:0] data;
    logic        response;
    errors = 0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 4000;
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    smp_valid = 1'b0;
    smp_i = 12'd0;
    smp_q = 12'd0;
    smp_first = 1'b0;
    smp_bin = 8'd0;
    smp_zone = 7'd0;
    beam_ready = 1'b1;
    hsel = 1'b0;
    haddr = 13'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = 32'd0;
    repeat (10) @(posedge hclk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    mark("reset_release_ns");

    // Off: enable clear
    hold("off");
    ahb_access(1'b0, ADDR_CTRL, 32'd0, data, response);
    if (response !== 1'b0 || data !== 32'd0)
      fail($sformatf("CTRL reads 0x%08h with response %b in the off state", data, response));

    // Held: enable clear, a frame's first sample waiting at the port
    @(posedge clk);
    #1;
    smp_valid = 1'b1;
    smp_first = 1'b1;
    smp_i = 12'h5a5;
    smp_q = 12'ha5a;
    smp_bin = 8'd3;
    smp_zone = 7'd5;
    hold("held");
    if (smp_ready !== 1'b0)
      fail("smp_ready rose with CTRL.enable clear");
    @(posedge clk);
    #1;
    smp_valid = 1'b0;
    smp_first = 1'b0;

    // On: enabled, no frame
    ahb_access(1'b1, ADDR_CTRL, 32'd1, data, response);
    if (response !== 1'b0)
      fail("the write of CTRL.enable was refused");
    ahb_access(1'b0, ADDR_CTRL, 32'd0, data, response);
    if (response !== 1'b0 || data[0] !== 1'b1)
      fail($sformatf("CTRL reads 0x%08h with response %b after enabling", data, response));
    hold("on");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  trace_control u_trace_control ();

endmodule
