// Feldspar-BF framing testbench

`timescale 1ns/1ps

module framing_tb;

  // Sizes and limits
  localparam int FRAME_SIZE    = 1024;
  localparam int MAX_FRAMES    = 8;
  localparam int MAX_SAMPLES   = MAX_FRAMES * FRAME_SIZE;
  localparam int MAX_BEAMS     = MAX_FRAMES * FRAME_SIZE;
  localparam int MAX_REFUSED   = 4096;
  localparam int INFO_WORDS    = 9;
  localparam int MAX_BATCH     = 1100;
  localparam int MAX_ERRORS    = 40;
  localparam int LATENCY_LIMIT = 1200;
  localparam int ACCESS_LIMIT  = 100;
  localparam int STOPPED_WAIT  = 3000;
  localparam int DRAIN_LIMIT   = 8000;
  localparam real HCLK_PERIOD  = 20.0;
  localparam real DRIVE_DELAY  = 1.0;
  localparam real RUN_LIMIT_US = 2000.0;

  // Revision
  // Sign-off names it by FRAMING_REVISION_base or FRAMING_REVISION_final and the make files by the design's macros. The
  // bench defines no macro itself, so nothing that it selects can reach the RTL.
`ifdef FRAMING_REVISION_final
  localparam bit FINAL = 1'b1;
`elsif FRAMING_REVISION_base
  localparam bit FINAL = 1'b0;
`elsif FELDSPAR_FINAL
  localparam bit FINAL = 1'b1;
`else
  localparam bit FINAL = 1'b0;
`endif
  localparam string REVISION = FINAL ? "final" : "base";
  localparam string REVISION_FOLDER = FINAL ? "final/" : "";

  // Register map
  localparam logic [12:0] ADDR_CTRL        = 13'h000;
  localparam logic [12:0] ADDR_STATUS      = 13'h004;
  localparam logic [12:0] ADDR_FRAME_COUNT = 13'h008;
  localparam logic [12:0] ADDR_BIN_BASE    = 13'h010;
  localparam logic [12:0] ADDR_BIN_STEP    = 13'h014;
  localparam logic [12:0] ADDR_ZONE_COUNT  = 13'h018;
  localparam logic [12:0] ADDR_ZONE        = 13'h400;
  localparam logic [12:0] ADDR_CAL         = 13'h1000;
  localparam logic [31:0] STATUS_BUSY      = 32'h1;
  localparam logic [31:0] STATUS_ERROR     = 32'h2;

  // Only busy and frame_error are judged, since bits 2 and 3 differ between the source sets
  localparam logic [31:0] STATUS_JUDGED    = STATUS_BUSY | STATUS_ERROR;

  // Bus encodings
  localparam logic [1:0] TRANS_IDLE   = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ    = 2'd3;
  localparam logic [2:0] BURST_SINGLE = 3'd0;
  localparam logic [2:0] BURST_INCR   = 3'd1;

  // Access outcomes
  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int LOST  = 2;
  localparam int STUCK = 3;

  // Vector sentinels
  localparam logic [35:0] WORD_UNSET   = 36'h8_0000_0000;
  localparam logic [43:0] SAMPLE_UNSET = 44'h800_0000_0000;

  // Ports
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

  // Run settings
  string  test_name;
  string  cases_root;
  int     error_count;
  bit     judge_clk;
  real    clk_period_ns;
  longint cycle;

  // Case vectors
  logic [35:0] info    [0:INFO_WORDS-1];
  logic [35:0] setup0  [0:1];
  logic [35:0] zones0  [0:31];
  logic [35:0] cal0    [0:1023];
  logic [43:0] samples [0:MAX_SAMPLES-1];
  logic [43:0] refused [0:MAX_REFUSED-1];
  logic [43:0] beams   [0:MAX_BEAMS-1];
  int          sample_count;
  int          beam_count;
  int          case_frames;
  int          refused_at;
  int          refused_count;
  int          refused_end;
  int          stop_at;
  bit          closing;
  int          frames_before_stop;
  int          frame_start [0:MAX_FRAMES];
  bit          frame_clean [0:MAX_FRAMES-1];

  // Sample source, offering the case's samples with the refused ones placed at refused_at
  int     source_position;
  int     source_limit;
  bit     source_withdraw;
  int     transferred;
  int     refused_taken;
  longint closer_edge;
  longint last_open_edge;
  longint window_from;
  bit     window_open;
  int     ready_high_edges;
  longint first_transfer [0:MAX_FRAMES-1];
  longint last_transfer  [0:MAX_FRAMES-1];

  // Sink
  int          sink_index;
  int          beams_allowed;
  int          extra_beams;
  int          frames_delivered;
  logic [4:0]  frame_exponent;
  longint      first_beam_edge [0:MAX_FRAMES-1];
  longint      last_beam_edge;

  // Host bus master
  logic        slave_data_phase;
  int          host_request;
  int          host_served;
  int          batch_length;
  bit          batch_overflow;
  logic [53:0] batch_request  [0:MAX_BATCH-1];
  logic        batch_write    [0:MAX_BATCH-1];
  logic [12:0] batch_address  [0:MAX_BATCH-1];
  logic [2:0]  batch_size     [0:MAX_BATCH-1];
  logic [1:0]  batch_trans    [0:MAX_BATCH-1];
  logic [2:0]  batch_burst    [0:MAX_BATCH-1];
  logic [31:0] batch_data     [0:MAX_BATCH-1];
  logic [31:0] batch_read     [0:MAX_BATCH-1];
  int          batch_response [0:MAX_BATCH-1];
  longint      batch_okay_edge;

  // Reporting

  function automatic void progress(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $error("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    progress($sformatf("%0d clk cycles, %0d errors", cycle, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Stop a run that keeps failing
  always @(error_count)
    if (error_count >= MAX_ERRORS) begin
      progress($sformatf("stopping after %0d errors", error_count));
      $display("BENCH FAIL");
      $finish;
    end

  // Clocks

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.1806;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start hclk off the clk grid so that the two clocks drift
  initial begin
    hclk = 1'b0;
    #3.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Every process on a rising clk edge sees the edge's own number in cycle
  always @(posedge clk)
    cycle <= cycle + 1;

  // Bus HREADY of a one-slave system
  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      slave_data_phase <= 1'b0;
    else if (hready)
      slave_data_phase <= hsel;

  assign hready = slave_data_phase ? hreadyout : 1'b1;

  // Case loading

  task automatic stop_on_case(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic load_case(input string name);
    string path;
    bit    incomplete;
    int    firsts;

    path = {cases_root, "/", REVISION_FOLDER, name, "/"};
    progress({"loading ", path});
    foreach (info[word])
      info[word] = WORD_UNSET;
    foreach (setup0[word])
      setup0[word] = WORD_UNSET;
    foreach (zones0[word])
      zones0[word] = WORD_UNSET;
    foreach (cal0[word])
      cal0[word] = WORD_UNSET;
    $readmemh({path, "info.hex"}, info);
    $readmemh({path, "setup0.hex"}, setup0);
    $readmemh({path, "zones0.hex"}, zones0);
    $readmemh({path, "cal0.hex"}, cal0);
    incomplete = 1'b0;
    foreach (info[word])
      incomplete |= (info[word][35:32] !== 4'd0);
    foreach (setup0[word])
      incomplete |= (setup0[word][35:32] !== 4'd0);
    foreach (zones0[word])
      incomplete |= (zones0[word][35:32] !== 4'd0);
    foreach (cal0[word])
      incomplete |= (cal0[word][35:32] !== 4'd0);
    if (incomplete)
      stop_on_case({"case files missing or short in ", path});

    sample_count = int'(info[0][31:0]);
    beam_count = int'(info[1][31:0]);
    case_frames = int'(info[4][31:0]);
    refused_at = int'(info[5][31:0]);
    refused_count = int'(info[6][31:0]);
    stop_at = int'(info[7][31:0]);
    closing = info[8][0];
    refused_end = refused_at + refused_count;
    if (case_frames <= 0 || case_frames > MAX_FRAMES || beam_count != case_frames * FRAME_SIZE
        || sample_count > MAX_SAMPLES || refused_count <= 0 || refused_count > MAX_REFUSED
        || refused_at <= stop_at || refused_at >= sample_count || info[2][0] !== 1'b1)
      stop_on_case($sformatf("%s is not a framing case: %0d samples, %0d beams, %0d frames, %0d refused at %0d",
                             path, sample_count, beam_count, case_frames, refused_count, refused_at));

    // Sample, refused sample and beam streams
    samples[sample_count - 1] = SAMPLE_UNSET;
    refused[refused_count - 1] = SAMPLE_UNSET;
    beams[beam_count - 1] = SAMPLE_UNSET;
    $readmemh({path, "samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({path, "refused.hex"}, refused, 0, refused_count - 1);
    $readmemh({path, "beams.hex"}, beams, 0, beam_count - 1);
    if (samples[sample_count - 1][43:40] !== 4'd0 || refused[refused_count - 1][43:40] !== 4'd0
        || beams[beam_count - 1][43:37] !== 7'd0)
      stop_on_case({"samples.hex, refused.hex or beams.hex missing or short in ", path});
    if (refused[0][39] !== 1'b1)
      stop_on_case({"the refused samples do not start with a first sample in ", path});

    // Find the frames and those that open with no frame open
    firsts = 0;
    for (int position = 0; position < sample_count; position++)
      if (samples[position][39] === 1'b1) begin
        if (firsts < MAX_FRAMES)
          frame_start[firsts] = position;
        firsts++;
      end
    if (firsts != case_frames || frame_start[0] != 0)
      stop_on_case($sformatf("%s holds %0d first samples for %0d frames", path, firsts, case_frames));
    frame_start[case_frames] = sample_count;
    frames_before_stop = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      frame_clean[frame] = frame == 0 || frame_start[frame] == refused_at
                           || frame_start[frame] - frame_start[frame - 1] == FRAME_SIZE;
      if (frame_start[frame] < refused_at)
        frames_before_stop++;
    end
    if (frame_start[frames_before_stop] != refused_at)
      stop_on_case($sformatf("the refused samples of %s do not stand between two frames", path));
    progress($sformatf("%0d frames, %0d of them before the stop; CTRL = 0 after sample %0d, %0d samples to refuse",
                       case_frames, frames_before_stop, stop_at, refused_count));
    if (closing)
      progress("the first refused sample closes the open frame early");
  endtask

  // Sample source

  function automatic logic [43:0] offered_word(input int position);
    if (position < refused_at)
      return samples[position];
    if (position < refused_end)
      return refused[position - refused_at];
    return samples[position - refused_count];
  endfunction

  function automatic int frame_of(input int position);
    int frame;
    frame = 0;
    while (frame + 1 < case_frames && frame_start[frame + 1] <= position)
      frame++;
    return frame;
  endfunction

  // Record a transfer of the offered stream's position
  function automatic void note_transfer(input int position);
    int sample;
    int frame;
    int allowed;
    if (position >= refused_at && position < refused_end) begin
      refused_taken++;
      allowed = closing ? 2 : 0;
      if (position == refused_at) begin
        closer_edge = cycle;
        if (closing)
          window_from = cycle + 2;
      end
      if (refused_taken == allowed + 1)
        fail($sformatf("refused sample %0d transferred on edge %0d, the refused transfer number %0d; %0d allowed",
                       position - refused_at, cycle, refused_taken, allowed));
      return;
    end
    sample = position < refused_at ? position : position - refused_count;
    frame = frame_of(sample);
    if (sample == frame_start[frame])
      first_transfer[frame] = cycle;
    last_transfer[frame] = cycle;
    transferred = sample + 1;
    if (sample == refused_at - 1) begin
      last_open_edge = cycle;
      if (!closing)
        window_from = cycle + 1;
    end
  endfunction

  always @(posedge clk) begin : source
    int          position;
    logic [43:0] word;
    position = source_position;

    // Check smp_ready while stopped
    if (judge_clk && window_open && window_from >= 0 && cycle >= window_from && smp_ready !== 1'b0) begin
      ready_high_edges++;
      if (ready_high_edges == 1)
        fail($sformatf("smp_ready is %b on edge %0d with CTRL.enable at 0 and no frame open", smp_ready, cycle));
    end

    if (smp_valid && smp_ready === 1'b1) begin
      note_transfer(position);
      position++;
    end else if (smp_valid && smp_ready !== 1'b0) begin
      fail("smp_ready is unknown with a sample offered");
    end
    if (source_withdraw) begin
      if (position < refused_end)
        position = refused_end;
      source_withdraw = 1'b0;
    end

    if (rst_n && position < source_limit) begin
      word = offered_word(position);
      smp_valid <= 1'b1;
      smp_i     <= word[11:0];
      smp_q     <= word[23:12];
      smp_zone  <= word[30:24];
      smp_bin   <= word[38:31];
      smp_first <= word[39];
    end else begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
    end
    source_position <= position;
  end

  // Beam sink and checker

  function automatic void check_beam(input int index);
    logic [36:0] expected;
    logic [36:0] seen;
    int          frame;
    int          position;
    if (index >= beams_allowed) begin
      extra_beams++;
      if (extra_beams == 1)
        fail($sformatf("beam %0d transferred on edge %0d, but only %0d frames were accepted", index, cycle,
                       beams_allowed / FRAME_SIZE));
      return;
    end
    frame = index / FRAME_SIZE;
    position = index % FRAME_SIZE;
    expected = beams[index][36:0];
    seen = {beam_exp, beam_q, beam_i};
    if (seen !== expected)
      fail($sformatf("frame %0d beam %0d: i %0d q %0d exp %0d, expected i %0d q %0d exp %0d", frame, position,
                     $signed(beam_i), $signed(beam_q), beam_exp, $signed(expected[15:0]), $signed(expected[31:16]),
                     expected[36:32]));
    if (beam_first !== (position == 0))
      fail($sformatf("frame %0d beam %0d: beam_first is %b", frame, position, beam_first));
    if (beam_last !== (position == FRAME_SIZE - 1))
      fail($sformatf("frame %0d beam %0d: beam_last is %b", frame, position, beam_last));
    if (position == 0)
      frame_exponent = beam_exp;
    else if (beam_exp !== frame_exponent)
      fail($sformatf("frame %0d beam %0d: beam_exp changed from %0d to %0d within the frame", frame, position,
                     frame_exponent, beam_exp));
    if (position == FRAME_SIZE - 1) begin
      frames_delivered++;
      last_beam_edge = cycle;
    end
  endfunction

  always @(posedge clk) begin : sink
    int index;
    index = sink_index;
    if (judge_clk && rst_n) begin
      if (beam_valid === 1'b1 && index % FRAME_SIZE == 0 && index < beams_allowed
          && first_beam_edge[index / FRAME_SIZE] < 0)
        first_beam_edge[index / FRAME_SIZE] = cycle;
      // Count a beam beyond the frames accepted apart, so that the index stays that of the next expected beam
      if (beam_valid === 1'b1 && beam_ready === 1'b1) begin
        check_beam(index);
        if (index < beams_allowed)
          index++;
      end else if (beam_valid !== 1'b0 && beam_valid !== 1'b1) begin
        fail("beam_valid is unknown");
      end
    end
    sink_index <= index;
  end

  // Host bus master

  function automatic void batch_clear();
    batch_length = 0;
    batch_overflow = 1'b0;
  endfunction

  function automatic void batch_add(input logic write, input logic [12:0] address, input logic [31:0] data,
                                    input logic [1:0] trans = TRANS_NONSEQ, input logic [2:0] burst = BURST_SINGLE);
    if (batch_length >= MAX_BATCH)
      batch_overflow = 1'b1;
    else
      batch_request[batch_length] = {write, address, 3'd2, trans, burst, data};
    batch_length++;
  endfunction

  task automatic drive_address(input int index);
    hsel      <= #DRIVE_DELAY 1'b1;
    haddr     <= #DRIVE_DELAY batch_address[index];
    htrans    <= #DRIVE_DELAY batch_trans[index];
    hwrite    <= #DRIVE_DELAY batch_write[index];
    hsize     <= #DRIVE_DELAY batch_size[index];
    hburst    <= #DRIVE_DELAY batch_burst[index];
  endtask

  task automatic drive_idle();
    hsel      <= #DRIVE_DELAY 1'b0;
    htrans    <= #DRIVE_DELAY TRANS_IDLE;
    hwrite    <= #DRIVE_DELAY 1'b0;
    hburst    <= #DRIVE_DELAY BURST_SINGLE;
  endtask

  // Run the batch as pipelined transfers, the first address phase driven just after the next hclk edge
  task automatic serve_batch();
    int waits;
    bit error_first;
    @(posedge hclk);
    if (batch_overflow)
      fail("host batch overflow");
    if (batch_length > MAX_BATCH)
      batch_length = MAX_BATCH;
    for (int i = 0; i < batch_length; i++) begin
      {batch_write[i], batch_address[i], batch_size[i], batch_trans[i], batch_burst[i], batch_data[i]}
        = batch_request[i];
      batch_read[i] = 32'd0;
      batch_response[i] = LOST;
    end
    if (batch_length == 0)
      return;
    drive_address(0);
    @(posedge hclk);
    for (int i = 0; i < batch_length; i++) begin
      hwdata <= #DRIVE_DELAY batch_write[i] ? batch_data[i] : 32'd0;
      if (i + 1 < batch_length)
        drive_address(i + 1);
      else
        drive_idle();
      waits = 0;
      error_first = 1'b0;
      forever begin
        @(posedge hclk);
        if (hreadyout === 1'b1)
          break;
        if (hreadyout !== 1'b0)
          fail("hreadyout is unknown in a data phase");
        if (hresp === 1'b1)
          error_first = 1'b1;
        waits++;
        if (waits > ACCESS_LIMIT) begin
          fail($sformatf("no response within %0d hclk cycles to the access at 0x%04h", ACCESS_LIMIT,
                         batch_address[i]));
          batch_response[i] = STUCK;
          hsel <= #DRIVE_DELAY 1'b0;
          htrans <= #DRIVE_DELAY TRANS_IDLE;
          return;
        end
      end
      batch_read[i] = hrdata;
      batch_okay_edge = cycle;
      if (hresp === 1'b1) begin
        if (!error_first)
          fail($sformatf("ERROR response to 0x%04h without its first cycle", batch_address[i]));
        batch_response[i] = ERROR;
      end else if (hresp === 1'b0) begin
        batch_response[i] = OKAY;
      end else begin
        fail("hresp is unknown at the end of a data phase");
        batch_response[i] = ERROR;
      end
    end
  endtask

  // Hand the batch to the bus master process
  task automatic batch_run();
    host_request = host_request + 1;
    wait (host_served == host_request);
  endtask

  initial begin : host_master
    host_request = 0;
    host_served = 0;
    forever begin
      wait (host_request != host_served);
      serve_batch();
      host_served = host_request;
    end
  end

  task automatic host_write(input logic [12:0] address, input logic [31:0] data, output int response);
    batch_clear();
    batch_add(1'b1, address, data);
    batch_run();
    response = batch_response[0];
  endtask

  task automatic host_read(input logic [12:0] address, output logic [31:0] data, output int response);
    batch_clear();
    batch_add(1'b0, address, 32'd0);
    batch_run();
    data = batch_read[0];
    response = batch_response[0];
  endtask

  task automatic expect_write(input logic [12:0] address, input logic [31:0] data);
    int response;
    host_write(address, data, response);
    if (response != OKAY)
      fail($sformatf("write of 0x%08h to 0x%04h: response %0d, expected OKAY", data, address, response));
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] expected, input string name,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    int          response;
    host_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %s (0x%04h): response %0d, expected OKAY", name, address, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %s (0x%04h): 0x%08h, expected 0x%08h in bits 0x%08h", name, address, data, expected,
                     mask));
    else
      progress($sformatf("%s reads 0x%08h", name, data));
  endtask

  // Keep reading until the slave answers OKAY, which it does only once the clk domain runs
  task automatic wait_for_okay();
    logic [31:0] data;
    int          response;
    for (int tries = 0; tries < 50; tries++) begin
      host_read(ADDR_STATUS, data, response);
      if (response == OKAY)
        return;
    end
    fail("the slave still answers ERROR 50 accesses after reset");
  endtask

  // Registers and tables

  task automatic write_configuration();
    batch_clear();
    for (int i = 0; i < 1024; i++)
      batch_add(1'b1, ADDR_CAL + 13'(4 * i), cal0[i][31:0], (i % 256 == 0) ? TRANS_NONSEQ : TRANS_SEQ, BURST_INCR);
    for (int i = 0; i < 32; i++)
      batch_add(1'b1, ADDR_ZONE + 13'(4 * i), zones0[i][31:0]);
    batch_add(1'b1, ADDR_BIN_BASE, setup0[0][31:0]);
    batch_add(1'b1, ADDR_BIN_STEP, setup0[1][31:0]);
    batch_add(1'b0, ADDR_ZONE_COUNT, 32'd0);
    batch_run();
    for (int i = 0; i < batch_length; i++)
      if (batch_response[i] != OKAY)
        fail($sformatf("configuration access to 0x%04h: response %0d", batch_address[i], batch_response[i]));
    if (batch_read[batch_length - 1] < 32)
      fail($sformatf("ZONE_COUNT reads %0d, below the 32 zones of the case", batch_read[batch_length - 1]));
  endtask

  // Both resets, then the case's tables
  task automatic reset_and_configure();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    judge_clk = 1'b1;
    hresetn <= #DRIVE_DELAY 1'b1;
    repeat (2) @(posedge hclk);
    #3.1;
    rst_n = 1'b1;
    wait_for_okay();
    progress("writing the calibration table, zones, BIN_BASE and BIN_STEP");
    write_configuration();
  endtask

  // Wait for the sink to reach a beam count, failing after limit cycles
  task automatic wait_beams(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (sink_index < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (sink_index < count)
      fail($sformatf("%0d of the %0d beams %s after %0d cycles", sink_index, count, what, limit));
  endtask

  // Check the first-beam limit of each frame
  // Gaps between a frame's samples add their length, and so does the zero fill that the first sample of a frame opened
  // by an early smp_first waits through. The fill also holds smp_ready low, so the fill and its gap are counted once.
  task automatic check_latency(input int first_frame, input int last_frame);
    longint latency;
    longint gaps;
    longint fill;
    for (int frame = first_frame; frame <= last_frame; frame++) begin
      if (first_transfer[frame] < 0 || first_beam_edge[frame] < 0) begin
        fail($sformatf("frame %0d: no first sample transfer or first beam recorded", frame));
        continue;
      end
      latency = first_beam_edge[frame] - first_transfer[frame];
      gaps = last_transfer[frame] - first_transfer[frame] - (frame_start[frame + 1] - frame_start[frame] - 1);
      fill = frame_clean[frame] ? 0 : FRAME_SIZE - (frame_start[frame] - frame_start[frame - 1]);
      if (fill > gaps)
        gaps = fill;
      progress($sformatf("frame %0d: first beam %0d cycles after its first sample, limit %0d", frame, latency,
                         LATENCY_LIMIT + gaps));
      if (latency > LATENCY_LIMIT + gaps)
        fail($sformatf("frame %0d: first beam %0d cycles after the first sample, limit %0d with %0d cycles of gaps",
                       frame, latency, LATENCY_LIMIT + gaps, gaps));
    end
  endtask

  // Read STATUS and FRAME_COUNT
  task automatic expect_drained(input logic [31:0] status, input string when);
    expect_read(ADDR_STATUS, status, {"STATUS ", when}, STATUS_JUDGED);
    expect_read(ADDR_FRAME_COUNT, 32'(frames_delivered), {"FRAME_COUNT ", when});
  endtask

  // Stop, refuse and restart

  task automatic run_stop();
    int     okay_transferred;
    longint enable_okay_edge;

    load_case(test_name);
    reset_and_configure();
    expect_read(ADDR_STATUS, 32'd0, "STATUS after configuration", STATUS_JUDGED);
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after configuration");
    expect_write(ADDR_CTRL, 32'd1);
    progress("CTRL.enable set; offering the frames before the stop and the samples to refuse");
    beams_allowed = frames_before_stop * FRAME_SIZE;
    source_limit = refused_end;

    // Write CTRL = 0 with its address phase after the edge that transfers sample stop_at
    wait (transferred > stop_at);
    progress($sformatf("sample %0d transferred on edge %0d; writing CTRL = 0", stop_at, cycle));
    expect_write(ADDR_CTRL, 32'd0);
    okay_transferred = transferred;
    progress($sformatf("CTRL = 0 answered OKAY on edge %0d, after %0d samples", batch_okay_edge, okay_transferred));

    // Refuse a write that ends too late for the run
    if (okay_transferred >= refused_at || refused_taken > 0)
      fail($sformatf("the write of CTRL = 0 ended only after sample %0d, too late for this run", okay_transferred - 1));

    // Check the frames before the stop
    wait_beams(beams_allowed, 4 * FRAME_SIZE + refused_end, "before the stop delivered");
    progress($sformatf("%0d frames delivered, last beam on edge %0d", frames_delivered, last_beam_edge));
    expect_drained(STATUS_ERROR, "after the last beam before the stop");
    if (frames_delivered != frames_before_stop)
      fail($sformatf("%0d frames delivered before the stop, expected %0d", frames_delivered, frames_before_stop));

    // Offer the refused samples for a while
    progress($sformatf("waiting %0d cycles with the refused samples offered", STOPPED_WAIT));
    repeat (STOPPED_WAIT) @(posedge clk);
    if (closing && closer_edge < 0)
      fail("the first sample that closes the open frame was never transferred");
    if (!closing && last_open_edge < 0)
      fail("the last sample of the open frame was never transferred");
    progress($sformatf("%0d refused samples transferred (%0d allowed), smp_ready high on %0d edges after the stop",
                       refused_taken, closing ? 2 : 0, ready_high_edges));
    if (ready_high_edges > 1)
      fail($sformatf("smp_ready was high on %0d edges while it had to stay low", ready_high_edges));
    if (extra_beams > 0)
      fail($sformatf("%0d beams beyond the frames accepted", extra_beams));
    expect_drained(STATUS_ERROR, "while stopped");
    check_latency(0, frames_before_stop - 1);

    // Withdraw the refused samples, clear frame_error and set CTRL.enable again
    source_withdraw = 1'b1;
    repeat (2) @(posedge clk);
    expect_write(ADDR_STATUS, STATUS_ERROR);
    expect_read(ADDR_STATUS, 32'd0, "STATUS after the clear", STATUS_JUDGED);
    window_open = 1'b0;
    expect_write(ADDR_CTRL, 32'd1);
    enable_okay_edge = batch_okay_edge;
    progress($sformatf("CTRL.enable set again, OKAY on edge %0d; offering the rest of the case", enable_okay_edge));
    beams_allowed = beam_count;
    source_limit = refused_end + (sample_count - refused_at);

    // Check the frames after the restart
    // The write acts before its OKAY, and smp_ready rises on the next edge.
    wait (first_transfer[frames_before_stop] >= 0 || cycle > enable_okay_edge + 8);
    if (first_transfer[frames_before_stop] < 0 || first_transfer[frames_before_stop] > enable_okay_edge + 8)
      fail($sformatf("the first sample after CTRL.enable was set was not taken within 8 cycles of the OKAY"));
    wait_beams(beam_count, DRAIN_LIMIT, "delivered in all");
    expect_drained(32'd0, "after the last frame");
    repeat (200) @(posedge clk);
    expect_drained(32'd0, "200 cycles after the last frame");
    if (frames_delivered != case_frames)
      fail($sformatf("%0d frames delivered, expected %0d", frames_delivered, case_frames));
    if (extra_beams > 0)
      fail($sformatf("%0d beams beyond the frames accepted", extra_beams));
    check_latency(frames_before_stop, case_frames - 1);
  endtask

  // Main sequence

  initial begin : main
    $timeformat(-9, 1, " ns", 12);
    error_count = 0;
    judge_clk = 1'b0;
    cycle = 0;
    source_position = 0;
    source_limit = 0;
    source_withdraw = 1'b0;
    transferred = 0;
    refused_taken = 0;
    closer_edge = -1;
    last_open_edge = -1;
    window_from = -1;
    window_open = 1'b1;
    ready_high_edges = 0;
    sink_index = 0;
    beams_allowed = 0;
    extra_beams = 0;
    frames_delivered = 0;
    frame_exponent = 5'd0;
    last_beam_edge = -1;
    batch_length = 0;
    batch_okay_edge = -1;
    foreach (first_transfer[frame]) begin
      first_transfer[frame] = -1;
      last_transfer[frame] = -1;
      first_beam_edge[frame] = -1;
    end

    // Quiet inputs
    rst_n = 1'b1;
    hresetn = 1'b1;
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
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = BURST_SINGLE;
    hprot = 4'd0;
    hmastlock = 1'b0;
    hwdata = 32'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "stop_short";
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    progress($sformatf("%s revision, clk period %0.4f ns", REVISION, clk_period_ns));

    // Watchdog
    fork
      begin
        #(RUN_LIMIT_US * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us, %0d beams", RUN_LIMIT_US, sink_index));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (test_name == "stop_short" || test_name == "stop_opened")
      run_stop();
    else
      fail({"unknown test ", test_name});
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule
