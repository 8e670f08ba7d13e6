// Feldspar-BF 163.84 MHz grade testbench

`timescale 1ns/1ps

module grade_tb;

  // Sizes and limits
  localparam int FRAME_SIZE     = 1024;
  localparam int MAX_FRAMES     = 256;
  localparam int MAX_BEAMS      = MAX_FRAMES * FRAME_SIZE;
  localparam int MAX_STREAM     = MAX_BEAMS + 4096;
  localparam int MAX_CASE       = 16384;
  localparam int MAX_ERRORS     = 60;
  localparam int LATENCY_LIMIT  = 1200;
  localparam int ACCESS_LIMIT   = 100;
  localparam int NO_LIMIT       = 32'h7fff_ffff;
  localparam real HCLK_PERIOD   = 20.0;
  localparam real HCLK_FIRST    = 13.3;
  localparam real DRIVE_DELAY   = 1.0;

  // Revision; sign-off names it by GRADE_REVISION_base or GRADE_REVISION_final, the make files by the design's macros
`ifdef GRADE_REVISION_final
`ifndef FELDSPAR_FINAL
`define FELDSPAR_FINAL
`endif
`endif
`ifdef FELDSPAR_FINAL
  localparam string REVISION = "final";
  localparam string CASE_SUBFOLDER = "final/";
`else
  localparam string REVISION = "base";
  localparam string CASE_SUBFOLDER = "";
`endif

  // Register map
  localparam logic [12:0] ADDR_CTRL        = 13'h000;
  localparam logic [12:0] ADDR_STATUS      = 13'h004;
  localparam logic [12:0] ADDR_FRAME_COUNT = 13'h008;
  localparam logic [12:0] ADDR_BIN_BASE    = 13'h010;
  localparam logic [12:0] ADDR_BIN_STEP    = 13'h014;
  localparam logic [12:0] ADDR_ZONE        = 13'h400;
  localparam logic [12:0] ADDR_CAL         = 13'h1000;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h2;
  localparam logic [31:0] STATUS_SATURATION  = 32'h4;

  // Bus encodings
  localparam logic [1:0] TRANS_IDLE   = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;

  // Beam checks of a frame
  localparam int EXPECT_OLD   = 0;
  localparam int EXPECT_NEW   = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_FRAMING = 3;

  // beam_ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  wire         smp_ready;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_first;
  logic [7:0]  smp_bin;
  logic [6:0]  smp_zone;
  wire         beam_valid;
  logic        beam_ready;
  logic        ready_glitch;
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
  logic [31:0] hwdata;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;

  feldspar_bf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_first  (smp_first),
    .smp_bin    (smp_bin),
    .smp_zone   (smp_zone),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready | ready_glitch),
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
    .hburst     (3'd0),
    .hprot      (4'b0011),
    .hmastlock  (1'b0),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata)
  );

  // Run settings
  string test_name;
  string cases_root;
  string vectors_root;
  string figures;
  string fault;
  int    seed;
  real   clk_period;
  int    error_count;
  bit    judging;

  // Figures under test: the set edge after the transfer edge and the first-beam latency
  int set_edge;
  int first_beam_latency;

  // Edges from the last clk edge before a clear's sampled address phase to the edge on which it acts, as the
  // probed runs measure it; the ports-only form places its clears by it
  int clear_edge;

  // Reporting

  function automatic void progress(input string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("[%0t] %s: ERROR %s", $realtime, test_name, message);
    if (error_count >= MAX_ERRORS) begin
      $display("[%0t] %s: stopping after %0d errors", $realtime, test_name, error_count);
      $display("BENCH FAIL");
      $fatal(1);
    end
  endfunction

  function automatic void figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  logic [31:0] random_state;

  function automatic int draw(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(range));
  endfunction

  // Clocks, with every edge placed from its number so that edge times can be predicted

  function automatic realtime clk_time(input longint edge_number);
    return (real'(edge_number) + 0.5) * clk_period;
  endfunction

  function automatic realtime hclk_time(input longint edge_number);
    return HCLK_FIRST + real'(edge_number) * HCLK_PERIOD;
  endfunction

  // Last rising edge at or before time t; edges land on the 1 ps grid, hence the tolerance
  function automatic longint clk_edge_at(input realtime t);
    return longint'($floor((t + 0.002) / clk_period - 0.5));
  endfunction

  function automatic longint hclk_edge_at(input realtime t);
    return longint'($floor((t + 0.002 - HCLK_FIRST) / HCLK_PERIOD));
  endfunction

  function automatic longint clk_now();
    return clk_edge_at($realtime);
  endfunction

  function automatic longint hclk_now();
    return hclk_edge_at($realtime);
  endfunction

  initial begin : clock_clk
    longint number;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 6.1035;
    for (number = 0; ; number++) begin
      #(clk_time(number) - $realtime) clk = 1'b1;
      #(clk_time(number) + clk_period / 2.0 - $realtime) clk = 1'b0;
    end
  end

  initial begin : clock_hclk
    longint number;
    hclk = 1'b0;
    for (number = 0; ; number++) begin
      #(hclk_time(number) - $realtime) hclk = 1'b1;
      #(hclk_time(number) + HCLK_PERIOD / 2.0 - $realtime) hclk = 1'b0;
    end
  end

  task automatic wait_clk(input longint edge_number);
    while (clk_now() < edge_number || clk < 1'b1)
      @(posedge clk);
  endtask

  task automatic wait_clk_cycles(input int count);
    wait_clk(clk_now() + count);
  endtask

  // Flag probe
  //
  // White-box: STATUS.calibration_saturation is read from its register flop, because no port shows the edge
  // on which it is set or cleared. Nothing else inside the block is observed.
  bit flag_probe_present;
  bit flag_before;
  longint flag_rises [$];
  longint flag_falls [$];

  // Ports only: every set and clear is judged by STATUS reads, and the probe stays out even where the make
  // file asks for it, because sign-off's benches may not reach inside the block
`ifdef GRADE_PORTS_ONLY
`undef GRADE_PROBE
  localparam bit PORTS_ONLY = 1'b1;
`else
  localparam bit PORTS_ONLY = 1'b0;
`endif

`ifdef GRADE_PROBE
`ifndef GRADE_FLAG_FLOP
`define GRADE_FLAG_FLOP dut.u_ahb.u_registers.status_calibration_saturation
`endif
  wire flag_now = `GRADE_FLAG_FLOP;
  initial flag_probe_present = 1'b1;
`else
  wire flag_now = 1'b0;
  initial flag_probe_present = 1'b0;
`endif

  // A change seen on edge n was loaded by edge n - 1
  always @(posedge clk) begin : flag_watch
    if (judging && flag_now !== flag_before) begin
      if (flag_now === 1'b1)
        flag_rises.push_back(clk_now() - 1);
      else
        flag_falls.push_back(clk_now() - 1);
    end
    flag_before <= (flag_now === 1'b1);
  end

  function automatic void forget_flag_events();
    flag_rises.delete();
    flag_falls.delete();
  endfunction

  // Host bus: a one-slave system

  logic   slave_data_phase;
  longint bus_sampled_edge;
  realtime bus_end_time;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      slave_data_phase <= 1'b0;
    else if (hready)
      slave_data_phase <= hsel;

  assign hready = slave_data_phase ? hreadyout : 1'b1;

  // One single transfer; its address phase starts on hclk edge start_edge (the next one when negative).
  // A single process drives the bus, so that the callers stay small.
  bit          request_write;
  logic [12:0] request_address;
  logic [31:0] request_data;
  longint      request_start;
  logic [31:0] response_data;
  bit          response_okay;
  int          bus_requests;
  int          bus_served;

  task automatic bus_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit okay, input longint start_edge = -1);
    request_write = write;
    request_address = address;
    request_data = data;
    request_start = start_edge;
    bus_requests++;
    wait (bus_served == bus_requests);
    read_data = response_data;
    okay = response_okay;
  endtask

  initial begin : bus_master
    int waited;
    bus_requests = 0;
    bus_served = 0;
    forever begin
      wait (bus_served < bus_requests);
      if (request_start < 0) begin
        @(posedge hclk);
      end else begin
        if (hclk_edge_at($realtime - DRIVE_DELAY) >= request_start)
          fail($sformatf("access to %h placed on hclk edge %0d, which has passed", request_address, request_start));
        while (hclk_now() < request_start)
          @(posedge hclk);
      end
      #(DRIVE_DELAY);
      hsel = 1'b1;
      htrans = TRANS_NONSEQ;
      haddr = request_address;
      hwrite = request_write;
      hsize = 3'd2;
      @(posedge hclk);
      bus_sampled_edge = hclk_now();
      #(DRIVE_DELAY);
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      hwdata = request_write ? request_data : 32'h0;
      waited = 0;
      forever begin
        @(posedge hclk);
        if (hreadyout === 1'b1)
          break;
        waited++;
        if (waited > ACCESS_LIMIT) begin
          fail($sformatf("access to %h did not end within %0d hclk cycles", request_address, ACCESS_LIMIT));
          break;
        end
      end
      bus_end_time = $realtime;
      response_okay = (hresp === 1'b0);
      response_data = hrdata;
      if (!request_write && response_okay && $isunknown(hrdata))
        fail($sformatf("read of %h returned unknown bits", request_address));
      bus_served++;
    end
  end

  task automatic write_register(input logic [12:0] address, input logic [31:0] data, input longint start_edge = -1);
    logic [31:0] unused;
    bit okay;
    bus_access(1'b1, address, data, unused, okay, start_edge);
    if (!okay)
      fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data, input longint start_edge = -1);
    bit okay;
    bus_access(1'b0, address, 32'h0, data, okay, start_edge);
    if (!okay)
      fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic expect_flag(input bit expected, input string when);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[2] !== expected)
      fail($sformatf("%s: STATUS.calibration_saturation reads %b, expected %b", when, status[2], expected));
  endtask

  task automatic clear_flag();
    write_register(ADDR_STATUS, STATUS_SATURATION | STATUS_FRAME_ERROR);
  endtask

  // Sample stream: the source offers each word in turn and records the edge that transfers it

  logic [39:0] stream_word       [MAX_STREAM];
  int          stream_gap        [MAX_STREAM];
  longint      stream_not_before [MAX_STREAM];
  longint      transfer_edge     [MAX_STREAM];
  int          stream_length;
  int          source_limit;
  int          source_index;
  int          source_idle;
  bit          source_offered;
  longint      blocked_count;
  longint      blocked_first;
  longint      blocked_last;

  always @(posedge clk) begin : source
    longint      now;
    int          index;
    int          idle;
    logic [39:0] word;
    now = clk_now();
    index = source_index;
    idle = source_idle;
    if (source_offered && smp_ready === 1'b1) begin
      transfer_edge[index] = now;
      index++;
      idle = (index < stream_length) ? stream_gap[index] : 0;
    end else if (source_offered) begin
      if (blocked_count == 0)
        blocked_first = now;
      blocked_count++;
      blocked_last = now;
    end else if (idle > 0) begin
      idle--;
    end
    if (index < stream_length && index < source_limit && idle == 0 && now + 1 >= stream_not_before[index]) begin
      word = stream_word[index];
      source_offered <= 1'b1;
      smp_valid <= 1'b1;
      smp_i     <= word[11:0];
      smp_q     <= word[23:12];
      smp_zone  <= word[30:24];
      smp_bin   <= word[38:31];
      smp_first <= word[39];
    end else begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      source_offered <= 1'b0;
      smp_valid <= 1'b0;
      {smp_first, smp_bin, smp_zone, smp_q, smp_i} <= {random_state[7:0], random_state};
    end
    source_index <= index;
    source_idle <= idle;
  end

  function automatic void reset_blocked();
    blocked_count = 0;
    blocked_first = -1;
    blocked_last = -1;
  endfunction

  task automatic wait_transfer(input int index);
    int waited;
    waited = 0;
    while (transfer_edge[index] < 0) begin
      @(posedge hclk);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("sample %0d of the stream was never transferred", index));
        break;
      end
    end
  endtask

  task automatic wait_stream_done();
    if (stream_length > 0)
      wait_transfer(stream_length - 1);
  endtask

  // Samples transferred on edges after first_edge up to and including last_edge
  function automatic int transfers_between(input longint first_edge, input longint last_edge);
    int count;
    count = 0;
    for (int index = 0; index < stream_length; index++)
      if (transfer_edge[index] > first_edge && transfer_edge[index] <= last_edge)
        count++;
    return count;
  endfunction

  // Expected beams, frame by frame

  logic [39:0] expect_old [MAX_BEAMS];
  logic [39:0] expect_new [MAX_BEAMS];
  int          expected_beams;
  int          frame_mode       [MAX_FRAMES];
  bit          frame_old_ok     [MAX_FRAMES];
  bit          frame_new_ok     [MAX_FRAMES];
  int          frame_outcome    [MAX_FRAMES];
  int          frame_bad_old    [MAX_FRAMES];
  int          frame_bad_new    [MAX_FRAMES];
  int          frame_first_in   [MAX_FRAMES];
  int          frame_last_in    [MAX_FRAMES];
  longint      first_offer_edge [MAX_FRAMES];
  longint      first_beam_edge  [MAX_FRAMES];
  longint      last_beam_edge   [MAX_FRAMES];
  logic [36:0] frame_seen_old   [MAX_FRAMES];
  logic [36:0] frame_seen_new   [MAX_FRAMES];
  string       frame_label      [MAX_FRAMES];

  // Sink plan: low cycles before each beam, and a pattern for each frame
  int  stall_before [MAX_BEAMS];
  int  ready_mode   [MAX_FRAMES];
  int  ready_low    [MAX_FRAMES];
  bit  sink_hold;
  int  beam_index;
  int  sink_stall;
  bit  glitch_done;
  logic [4:0] frame_exponent;
  logic [31:0] sink_random;

  function automatic string beam_text(input logic [39:0] word);
    return $sformatf("i %0d q %0d exp %0d", $signed(word[15:0]), $signed(word[31:16]), word[36:32]);
  endfunction

  function automatic void judge_frame(input int frame);
    string name;
    name = $sformatf("frame %0d (%s)", frame, frame_label[frame]);
    if (frame_mode[frame] == EXPECT_FRAMING)
      return;
    if (frame_old_ok[frame] && !frame_new_ok[frame])
      frame_outcome[frame] = EXPECT_OLD;
    else if (frame_new_ok[frame] && !frame_old_ok[frame])
      frame_outcome[frame] = EXPECT_NEW;
    else if (frame_new_ok[frame])
      frame_outcome[frame] = EXPECT_EITHER;
    case (frame_mode[frame])
      EXPECT_OLD:
        if (!frame_old_ok[frame])
          fail($sformatf("%s beam %0d: %s, expected %s", name, frame_bad_old[frame] % FRAME_SIZE,
                         beam_text({3'b0, frame_seen_old[frame]}), beam_text(expect_old[frame_bad_old[frame]])));
      EXPECT_NEW:
        if (!frame_new_ok[frame])
          fail($sformatf("%s beam %0d: %s, expected %s", name, frame_bad_new[frame] % FRAME_SIZE,
                         beam_text({3'b0, frame_seen_new[frame]}), beam_text(expect_new[frame_bad_new[frame]])));
      default:
        if (!frame_old_ok[frame] && !frame_new_ok[frame])
          fail($sformatf("%s matches neither outcome (old from beam %0d, new from beam %0d)", name,
                         frame_bad_old[frame] % FRAME_SIZE, frame_bad_new[frame] % FRAME_SIZE));
    endcase
  endfunction

  function automatic void check_beam(input int index, input longint now);
    int          frame;
    int          position;
    logic [36:0] seen;
    frame = index / FRAME_SIZE;
    position = index % FRAME_SIZE;
    if (index >= expected_beams) begin
      fail($sformatf("beam %0d transferred beyond the %0d beams expected", index, expected_beams));
      return;
    end
    seen = {beam_exp, beam_q, beam_i};
    if (beam_first !== (position == 0))
      fail($sformatf("frame %0d beam %0d: beam_first is %b", frame, position, beam_first));
    if (beam_last !== (position == FRAME_SIZE - 1))
      fail($sformatf("frame %0d beam %0d: beam_last is %b", frame, position, beam_last));
    if ($isunknown(seen) || beam_exp > 5'd10)
      fail($sformatf("frame %0d beam %0d: %s", frame, position, beam_text({3'b0, seen})));
    if (position == 0) begin
      frame_exponent = beam_exp;
      first_beam_edge[frame] = now;
    end else if (beam_exp !== frame_exponent) begin
      fail($sformatf("frame %0d beam %0d: beam_exp changed from %0d to %0d", frame, position, frame_exponent,
                     beam_exp));
    end
    if (frame_mode[frame] != EXPECT_FRAMING) begin
      if (seen !== expect_old[index][36:0] && frame_old_ok[frame]) begin
        frame_old_ok[frame] = 1'b0;
        frame_bad_old[frame] = index;
        frame_seen_old[frame] = seen;
      end
      if (seen !== expect_new[index][36:0] && frame_new_ok[frame]) begin
        frame_new_ok[frame] = 1'b0;
        frame_bad_new[frame] = index;
        frame_seen_new[frame] = seen;
      end
    end
    if (position == FRAME_SIZE - 1) begin
      last_beam_edge[frame] = now;
      judge_frame(frame);
    end
  endfunction

  always @(posedge clk) begin : sink
    longint now;
    int     index;
    int     stall;
    int     frame;
    logic   next_ready;
    now = clk_now();
    index = beam_index;
    stall = sink_stall;
    if (judging) begin
      if (beam_valid === 1'b1 && index % FRAME_SIZE == 0 && index < expected_beams
          && first_offer_edge[index / FRAME_SIZE] < 0)
        first_offer_edge[index / FRAME_SIZE] = now;
      if (beam_valid === 1'b1 && beam_ready) begin
        check_beam(index, now);
        index++;
        stall = (index < MAX_BEAMS) ? stall_before[index] : 0;
      end else if (!beam_ready && stall > 0) begin
        stall--;
      end else if (beam_valid !== 1'b0 && beam_valid !== 1'b1) begin
        fail("beam_valid is unknown");
      end
    end
    frame = index / FRAME_SIZE;
    if (sink_hold || stall > 0) begin
      next_ready = 1'b0;
    end else begin
      case ((frame < MAX_FRAMES) ? ready_mode[frame] : READY_HIGH)
        READY_RANDOM: begin
          sink_random = sink_random ^ (sink_random << 13);
          sink_random = sink_random ^ (sink_random >> 17);
          sink_random = sink_random ^ (sink_random << 5);
          next_ready = (sink_random % 100) >= 32'(ready_low[frame]);
        end
        READY_TOGGLE:
          next_ready = !beam_ready;
        default:
          next_ready = 1'b1;
      endcase
    end
    beam_ready <= next_ready;
    beam_index <= index;
    sink_stall <= stall;

    // Fault for checking the bench: once, the block sees beam_ready high amid a long stall
    ready_glitch <= fault == "ready_glitch" && !glitch_done && stall == 50 && beam_valid === 1'b1;
    if (fault == "ready_glitch" && stall == 50 && beam_valid === 1'b1)
      glitch_done = 1'b1;
  end

  // Beam port rules
  bit          stalled_before;
  logic [38:0] held_outputs;

  always @(posedge clk) begin : beam_rules
    if (judging && stalled_before) begin
      if (beam_valid !== 1'b1)
        fail("beam_valid fell without a transfer");
      else if ({beam_i, beam_q, beam_exp, beam_first, beam_last} !== held_outputs)
        fail("beam outputs changed while beam_valid was high and beam_ready low");
    end
    stalled_before <= judging && beam_valid === 1'b1 && beam_ready === 1'b0;
    held_outputs <= {beam_i, beam_q, beam_exp, beam_first, beam_last};
  end

  task automatic wait_beams(input string what);
    longint limit;
    limit = clk_now() + 40000;
    while (beam_index < expected_beams) begin
      @(posedge clk);
      if (clk_now() > limit) begin
        fail($sformatf("%s: %0d of %0d beams transferred", what, beam_index, expected_beams));
        break;
      end
    end
  endtask

  // Staging of one frame: its samples and the beams of both outcomes
  logic [39:0] stage_words [FRAME_SIZE];
  logic [39:0] stage_old   [FRAME_SIZE];
  logic [39:0] stage_new   [FRAME_SIZE];
  int          stage_gaps  [FRAME_SIZE];

  // Append staged samples to the stream; returns the stream index of the first
  function automatic int append_samples(input int count, input int gap_first, input longint not_before = 0);
    int first;
    first = stream_length;
    for (int n = 0; n < count; n++) begin
      stream_word[first + n] = stage_words[n];
      stream_gap[first + n] = (n == 0) ? gap_first : stage_gaps[n];
      stream_not_before[first + n] = (n == 0) ? not_before : 0;
      transfer_edge[first + n] = -1;
    end
    return first;
  endfunction

  // Expect one more frame from the staged beams; the samples are appended separately
  function automatic int expect_frame(input int mode, input string label, input int first_in);
    int frame;
    frame = expected_beams / FRAME_SIZE;
    for (int n = 0; n < FRAME_SIZE; n++) begin
      expect_old[expected_beams + n] = stage_old[n];
      expect_new[expected_beams + n] = stage_new[n];
    end
    frame_mode[frame] = mode;
    frame_old_ok[frame] = 1'b1;
    frame_new_ok[frame] = 1'b1;
    frame_outcome[frame] = -1;
    frame_label[frame] = label;
    frame_first_in[frame] = first_in;
    frame_last_in[frame] = (first_in < 0) ? -1 : first_in + FRAME_SIZE - 1;
    first_offer_edge[frame] = -1;
    first_beam_edge[frame] = -1;
    last_beam_edge[frame] = -1;
    ready_mode[frame] = READY_HIGH;
    ready_low[frame] = 0;
    expected_beams += FRAME_SIZE;
    return frame;
  endfunction

  // Stream a staged frame: samples, then beams; the stream grows last so the source sees whole frames
  function automatic int queue_frame(input int mode, input string label, input int gap_first,
                                     input longint not_before = 0);
    int first;
    int frame;
    first = append_samples(FRAME_SIZE, gap_first, not_before);
    frame = expect_frame(mode, label, first);
    stream_length = first + FRAME_SIZE;
    return frame;
  endfunction

  // Vector cases of the reference model

  logic [39:0] case_info    [8];
  logic [39:0] case_setup   [2];
  logic [39:0] case_zones   [32];
  logic [39:0] case_cal     [FRAME_SIZE];
  logic [39:0] case_samples [MAX_CASE];
  logic [39:0] case_beams   [MAX_CASE];
  logic [39:0] case_alt     [MAX_CASE];
  logic [63:0] case_plan    [64];
  logic [63:0] case_flags   [64];
  int          case_words;
  int          case_frames;
  logic [31:0] cal_shadow   [FRAME_SIZE];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string folder);
    string path;
    path = folder;
    foreach (case_info[n]) case_info[n] = 'x;
    foreach (case_samples[n]) case_samples[n] = 'x;
    foreach (case_beams[n]) case_beams[n] = 'x;
    if (!file_exists({path, "/samples.hex"})) begin
      fail($sformatf("no vectors in %s", path));
      return;
    end
    $readmemh({path, "/info.hex"}, case_info);
    $readmemh({path, "/setup0.hex"}, case_setup);
    $readmemh({path, "/zones0.hex"}, case_zones);
    $readmemh({path, "/cal0.hex"}, case_cal);
    $readmemh({path, "/samples.hex"}, case_samples);
    if (file_exists({path, "/beams.hex"})) begin
      $readmemh({path, "/beams.hex"}, case_beams);
      case_words = int'(case_info[0]);
      case_frames = int'(case_info[4]);
    end else begin
      $readmemh({path, "/beams_old.hex"}, case_beams);
      $readmemh({path, "/beams_new.hex"}, case_alt);
      $readmemh({path, "/plan.hex"}, case_plan);
      $readmemh({path, "/flags.hex"}, case_flags);
      case_frames = int'(case_info[0]);
      case_words = case_frames * FRAME_SIZE;
    end
    if (case_frames <= 0 || case_frames * FRAME_SIZE > MAX_CASE || case_words > MAX_CASE
        || $isunknown(case_samples[case_words - 1]) || $isunknown(case_beams[case_frames * FRAME_SIZE - 1]))
      fail($sformatf("vectors in %s are incomplete", path));
    progress($sformatf("loaded %s: %0d samples, %0d frames", path, case_words, case_frames));
  endtask

  // Frame f of a case whose frames are whole and in order
  function automatic void stage_case_frame(input int frame);
    for (int n = 0; n < FRAME_SIZE; n++) begin
      stage_words[n] = case_samples[frame * FRAME_SIZE + n];
      stage_old[n] = case_beams[frame * FRAME_SIZE + n];
      stage_new[n] = case_beams[frame * FRAME_SIZE + n];
      stage_gaps[n] = 0;
    end
  endfunction

  function automatic bit case_is_regular();
    if (case_words != case_frames * FRAME_SIZE)
      return 1'b0;
    for (int n = 0; n < case_words; n++)
      if (case_samples[n][39] !== (n % FRAME_SIZE == 0))
        return 1'b0;
    return 1'b1;
  endfunction

  // Block setup

  task automatic reset_block();
    logic [31:0] data;
    bit okay;
    judging = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    sink_hold = 1'b0;
    repeat (6) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    wait_clk_cycles(3);
    #(clk_period / 3.0);
    rst_n = 1'b1;
    wait_clk_cycles(2);
    judging = 1'b1;

    // Repeat the first access until the clk domain has returned to operation
    for (int attempt = 0; attempt < 20; attempt++) begin
      bus_access(1'b0, ADDR_CTRL, 32'h0, data, okay);
      if (okay)
        break;
    end
    if (!okay)
      fail("the block never answered OKAY after reset");
  endtask

  task automatic program_table(input string what);
    progress($sformatf("writing the calibration table, zones and bins of %s", what));
    for (int n = 0; n < FRAME_SIZE; n++) begin
      write_register(ADDR_CAL + 13'(4 * n), case_cal[n][31:0]);
      cal_shadow[n] = case_cal[n][31:0];
    end
    for (int z = 0; z < 32; z++)
      write_register(ADDR_ZONE + 13'(4 * z), {8'h0, case_zones[z][23:0]});
    write_register(ADDR_BIN_BASE, {16'h0, case_setup[0][15:0]});
    write_register(ADDR_BIN_STEP, {16'h0, case_setup[1][15:0]});
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic read_back_calibration(input int element);
    logic [31:0] data;
    read_register(ADDR_CAL + 13'(4 * element), data);
    if (data !== cal_shadow[element])
      fail($sformatf("CAL[%0d] reads %h, expected %h", element, data, cal_shadow[element]));
  endtask

  // Calibration product of the revision, as plan.rst gives it

  // The arithmetic stays out of line, which halves the build. Sign-off moves a long process into a file of its own
  // beside declarations of the functions that it calls, which fails for these out-of-line ones, so the
  // ports-only form lets them be inlined.
`ifdef GRADE_PORTS_ONLY
`define GRADE_OUT_OF_LINE
`else
`define GRADE_OUT_OF_LINE /*verilator no_inline_task*/
`endif

  function automatic longint signed_half(input logic [15:0] value);
    `GRADE_OUT_OF_LINE
    return longint'($signed(value));
  endfunction

  function automatic longint rounded(input longint sum);
    `GRADE_OUT_OF_LINE
    return (sum + 512) >>> 10;
  endfunction

  function automatic bit saturates(input logic [39:0] word, input logic [31:0] gain);
    `GRADE_OUT_OF_LINE
    longint x_i;
    longint x_q;
    longint g_r;
    longint g_q;
    longint c_i;
    longint c_q;
    x_i = longint'($signed(word[11:0]));
    x_q = longint'($signed(word[23:12]));
    g_r = signed_half(gain[15:0]);
    g_q = signed_half(gain[31:16]);
`ifdef FELDSPAR_FINAL
    c_i = rounded(x_i * g_r - x_q * g_q);
    c_q = rounded(x_i * g_q + x_q * g_r);
`else
    c_i = rounded(x_i * g_r);
    c_q = rounded(x_q * g_r);
`endif
    return c_i > 32767 || c_i < -32768 || c_q > 32767 || c_q < -32768;
  endfunction

  function automatic bit on_bound(input logic [39:0] word, input logic [31:0] gain);
    `GRADE_OUT_OF_LINE
    longint x_i;
    longint x_q;
    longint g_r;
    longint g_q;
    longint c_i;
    longint c_q;
    x_i = longint'($signed(word[11:0]));
    x_q = longint'($signed(word[23:12]));
    g_r = signed_half(gain[15:0]);
    g_q = signed_half(gain[31:16]);
`ifdef FELDSPAR_FINAL
    c_i = rounded(x_i * g_r - x_q * g_q);
    c_q = rounded(x_i * g_q + x_q * g_r);
`else
    c_i = rounded(x_i * g_r);
    c_q = rounded(x_q * g_r);
`endif
    return c_i == 32767 || c_i == -32768 || c_q == 32767 || c_q == -32768;
  endfunction

  function automatic logic [39:0] sample_word(input int x_i, input int x_q, input bit first, input int zone = 0,
                                              input int bin = 0);
    `GRADE_OUT_OF_LINE
    return {first, 8'(bin), 7'(zone), 12'(x_q), 12'(x_i)};
  endfunction

  `include "grade_tests.svh"

  // Main

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if (!$value$plusargs("vectors=%s", vectors_root))
      vectors_root = "build/grade164/vectors";
    if (!$value$plusargs("figures=%s", figures))
      figures = "grade";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    random_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
    sink_random = 32'h1234_5678 ^ 32'(seed * 104729);
    error_count = 0;
    judging = 1'b0;
    stream_length = 0;
    source_limit = NO_LIMIT;
    source_index = 0;
    source_idle = 0;
    source_offered = 1'b0;
    smp_valid = 1'b0;
    beam_ready = 1'b0;
    ready_glitch = 1'b0;
    beam_index = 0;
    sink_stall = 0;
    expected_beams = 0;
    reset_blocked();
    foreach (stall_before[n]) stall_before[n] = 0;
    foreach (ready_mode[n]) ready_mode[n] = READY_HIGH;

    // Figures of the grade, or of ECO 1 to check the bench itself on the ECO's RTL; the set edge is
    // ECO 1's in both, and +set_edge overrides it
    set_edge = (REVISION == "final") ? 7 : 6;
    first_beam_latency = (figures == "eco1") ? 1126 : 1132;
    if ($value$plusargs("set_edge=%d", set_edge))
      figures = {figures, ", set edge from the command line"};
    clear_edge = 7;
    if ($value$plusargs("clear_edge=%d", clear_edge))
      figures = {figures, ", clear edge from the command line"};
    #0;
    $display("grade bench: revision %s, test %s, seed %0d, clk %0.4f ns, figures %s (set edge %0d, latency %0d)%s%s",
             REVISION, test_name, seed, clk_period, figures, set_edge, first_beam_latency,
             PORTS_ONLY ? $sformatf(", ports only (clear edge %0d)", clear_edge) : flag_probe_present ? "" :
             ", no flag probe", (fault == "") ? "" : {", fault ", fault});
    reset_block();

    case (test_name)
      "latency": run_latency();
      "freeze":  run_freeze();
      "flag":    run_flag();
      "race":    run_race();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    progress($sformatf("done after %0d clk cycles, %0d errors", clk_now(), error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #(40ms);
    fail("watchdog: the run did not end within 40 ms of simulated time");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
