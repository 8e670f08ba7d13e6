// Feldspar-BF top-level testbench

`timescale 1ns/1ps

module feldspar_bf_tb;

  // Sizes and limits
  localparam int FRAME_SIZE          = 1024;
  localparam int MAX_SAMPLES         = 65536;
  localparam int MAX_BEAMS           = 65536;
  localparam int MAX_FRAMES          = MAX_BEAMS / FRAME_SIZE;
  localparam int MAX_STREAM          = 262144;
  localparam int MAX_STREAMED_FRAMES = MAX_STREAM / FRAME_SIZE;
  localparam int MAX_BATCH           = 1100;
  localparam int MAX_ERRORS          = 20;
  localparam int LATENCY_LIMIT       = 1200;
  localparam int ACCESS_LIMIT        = 100;
  localparam real HCLK_PERIOD        = 20.0;
  localparam int  PATTERN_EDGES      = 8;
  localparam real PLACED_CLEARANCE   = 0.1;

  // Revision and its vector folder
`ifdef FELDSPAR_FINAL
  localparam string REVISION  = "final";
  localparam string CASE_ROOT = "tests/cases/final/";
  localparam bit    TORN_RULE = 1'b1;
`else
  localparam string REVISION  = "base";
  localparam string CASE_ROOT = "tests/cases/";
  localparam bit    TORN_RULE = 1'b0;
`endif

  // Drive inputs from sequencing processes this long after the clock edge: one
  // simulator lets their nonblocking updates reach the block on the same edge
  localparam real DRIVE_DELAY = 1.0;

  // Register map
  localparam logic [12:0] ADDR_CTRL        = 13'h000;
  localparam logic [12:0] ADDR_STATUS      = 13'h004;

  // STATUS reads around streams judge busy and frame_error; the registers run checks that the other bits read 0
  localparam logic [31:0] STATUS_EVENTS    = 32'h0000_0003;
  localparam logic [12:0] ADDR_FRAME_COUNT = 13'h008;
  localparam logic [12:0] ADDR_LAST_EXP    = 13'h00C;
  localparam logic [12:0] ADDR_BIN_BASE    = 13'h010;
  localparam logic [12:0] ADDR_BIN_STEP    = 13'h014;
  localparam logic [12:0] ADDR_ZONE_COUNT  = 13'h018;
  localparam logic [12:0] ADDR_ZONE        = 13'h400;
  localparam logic [12:0] ADDR_CAL         = 13'h1000;

  // Bus encodings
  localparam logic [1:0] TRANS_IDLE   = 2'd0;
  localparam logic [1:0] TRANS_BUSY   = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ    = 2'd3;
  localparam logic [2:0] BURST_SINGLE = 3'd0;
  localparam logic [2:0] BURST_INCR   = 3'd1;

  // Access outcomes
  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int LOST  = 2;
  localparam int STUCK = 3;

  // Beam ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;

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
  bit     run_go;
  bit     run_done;
  string  case_name;
  int     seed;
  int     error_count;
  bit     judge_clk;
  bit     judge_hclk;
  real    clk_period_ns;
  longint cycle;

  // Last rising edge of each clock, for accesses placed against both
  realtime clk_edge_time;
  realtime clk_edge_period;
  longint  clk_edge_number;

  // Case vectors
  logic [35:0] info    [0:4];
  logic [35:0] setup0  [0:1];
  logic [35:0] setup1  [0:1];
  logic [35:0] zones0  [0:31];
  logic [35:0] zones1  [0:31];
  logic [35:0] cal0    [0:1023];
  logic [35:0] cal1    [0:1023];
  logic [43:0] samples [0:MAX_SAMPLES-1];
  logic [43:0] beams   [0:MAX_BEAMS-1];
  int          case_samples;
  int          case_beams;
  int          case_frames;
  int          set1_frame;
  bit          case_has_set1;
  bit          case_frame_error;
  bit          case_regular;

  // Framing of the case
  int sample_frame   [0:MAX_SAMPLES-1];
  int sample_element [0:MAX_SAMPLES-1];
  bit sample_opens   [0:MAX_SAMPLES-1];
  bit sample_early   [0:MAX_SAMPLES-1];
  int frame_start    [0:MAX_FRAMES-1];

  // Contents the block should hold
  logic [31:0] cal_now [0:1023];
  logic [23:0] zones_now [0:31];
  logic [15:0] bin_base_now;
  logic [15:0] bin_step_now;
  int          zone_count;

  // Stream plan
  int stream_length;
  int stream_frames;
  int stream_beams;
  int stream_generation;
  int gap_before   [0:MAX_STREAM];
  int stall_before [0:MAX_STREAM];
  int ready_mode   [0:MAX_STREAMED_FRAMES-1];
  int ready_low    [0:MAX_STREAMED_FRAMES-1];
  int bubble_percent;
  bit source_on;
  int source_limit;
  bit stray_on;
  int stray_taken;
  int stray_refused;
  longint stray_edge;
  longint stray_taken_edge;
  longint placed_pattern;
  int zone_flip;

  // Source state
  bit          source_offered;
  int          source_generation;
  int          source_index;
  int          source_idle;
  logic [31:0] source_random;
  longint      frame_open_cycle [0:MAX_STREAMED_FRAMES-1];
  bit          frame_opened     [0:MAX_STREAMED_FRAMES-1];
  bit          frame_gapped     [0:MAX_STREAMED_FRAMES-1];
  bit          frame_early      [0:MAX_STREAMED_FRAMES-1];

  // Sink state
  int          sink_generation;
  int          sink_index;
  int          sink_stall;
  logic [31:0] sink_random;
  logic [4:0]  frame_exponent;
  longint      first_beam_cycle    [0:MAX_STREAMED_FRAMES-1];
  bit          first_beam_seen     [0:MAX_STREAMED_FRAMES-1];
  longint      first_transfer_cycle [0:MAX_STREAMED_FRAMES-1];

  // Reset bookkeeping
  int   reset_epoch;
  int   opened_epoch;
  int   rst_n_falls;
  int   rst_n_falls_seen;
  bit   rst_n_low_before;
  bit   hresetn_low_before;
  bit   accept_forbidden;
  bit   stalled_before;
  logic [38:0] held_outputs;
  bit   watch_input_block;
  bit   input_block_seen;

  // Host bus master
  logic        slave_data_phase;
  logic [31:0] host_random;
  bit          host_waiting;
  int          pulses_inside;
  int          spare_zone;
  bit          host_now;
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

  // Reporting

  function automatic void progress(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $error("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  // Stop a run that keeps failing
  always @(error_count)
    if (error_count >= MAX_ERRORS) begin
      $display("[%t] %s: stopping after %0d errors", $realtime, test_name, error_count);
      $display("BENCH FAIL");
      $finish;
    end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int draw_host(input int range);
    host_random = xorshift(host_random);
    return int'(host_random % 32'(range));
  endfunction

  // Clocks

  initial begin
    clk = 1'b0;
    clk_period_ns = 7.1806;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.1806;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start hclk off the clk grid so that the two clocks drift
  initial begin
    hclk = 1'b0;
    #3.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Number each rising clk edge by the cycle count that the processes on it see
  always @(posedge clk) begin
    clk_edge_period = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    clk_edge_number = cycle;
  end

  // Number and time of the last rising clk edge before time t
  function automatic longint clk_edge_before(input realtime t, output realtime edge_time);
    longint steps;
    steps = longint'($floor((t - clk_edge_time) / clk_edge_period));
    edge_time = clk_edge_time + real'(steps) * clk_edge_period;
    return clk_edge_number + steps;
  endfunction

  // Bus HREADY of a one-slave system
  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      slave_data_phase <= 1'b0;
    else if (hready)
      slave_data_phase <= hsel;

  assign hready = slave_data_phase ? hreadyout : 1'b1;

  // Case loading

  function automatic int frame_of_sample(input int index);
    int position;
    position = index % case_samples;
    if (sample_frame[position] < 0)
      return -1;
    return (index / case_samples) * case_frames + sample_frame[position];
  endfunction

  task automatic load_case();
    string path;
    int    i;
    int    open_frame;
    int    element;
    int    frames;
    bit    incomplete;

    path = {CASE_ROOT, case_name, "/"};
    progress({"loading ", path});

    // Read the counts and configuration set 0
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
    if (incomplete) begin
      fail({"case files missing or short in ", path});
      $display("BENCH FAIL");
      $finish;
    end

    case_samples     = int'(info[0][31:0]);
    case_beams       = int'(info[1][31:0]);
    case_frame_error = info[2][0];
    case_has_set1    = (info[3][31:0] != 32'hFFFF_FFFF);
    set1_frame       = case_has_set1 ? int'(info[3][31:0]) : -1;
    case_frames      = int'(info[4][31:0]);
    if (case_samples <= 0 || case_samples > MAX_SAMPLES || case_frames <= 0 || case_frames > MAX_FRAMES
        || case_beams != case_frames * FRAME_SIZE) begin
      fail($sformatf("case counts out of range: %0d samples, %0d beams, %0d frames",
                     case_samples, case_beams, case_frames));
      $display("BENCH FAIL");
      $finish;
    end

    // Read the sample and beam streams
    samples[case_samples - 1] = SAMPLE_UNSET;
    beams[case_beams - 1] = SAMPLE_UNSET;
    $readmemh({path, "samples.hex"}, samples, 0, case_samples - 1);
    $readmemh({path, "beams.hex"}, beams, 0, case_beams - 1);
    if (samples[case_samples - 1][43:40] !== 4'd0 || beams[case_beams - 1][43:37] !== 7'd0) begin
      fail({"samples.hex or beams.hex missing or short in ", path});
      $display("BENCH FAIL");
      $finish;
    end

    // Read configuration set 1
    if (case_has_set1) begin
      foreach (setup1[word])
        setup1[word] = WORD_UNSET;
      foreach (zones1[word])
        zones1[word] = WORD_UNSET;
      foreach (cal1[word])
        cal1[word] = WORD_UNSET;
      $readmemh({path, "setup1.hex"}, setup1);
      $readmemh({path, "zones1.hex"}, zones1);
      $readmemh({path, "cal1.hex"}, cal1);
      incomplete = 1'b0;
      foreach (setup1[word])
        incomplete |= (setup1[word][35:32] !== 4'd0);
      foreach (zones1[word])
        incomplete |= (zones1[word][35:32] !== 4'd0);
      foreach (cal1[word])
        incomplete |= (cal1[word][35:32] !== 4'd0);
      if (incomplete || set1_frame >= case_frames) begin
        fail({"configuration set 1 missing or out of range in ", path});
        $display("BENCH FAIL");
        $finish;
      end
    end

    // Apply the framing rules to the sample stream
    open_frame = -1;
    element = 0;
    frames = 0;
    case_regular = 1'b1;
    for (i = 0; i < case_samples; i++) begin
      sample_opens[i] = 1'b0;
      sample_early[i] = 1'b0;
      if (samples[i][39]) begin
        if (open_frame >= 0) begin
          sample_early[i] = 1'b1;
          case_regular = 1'b0;
        end
        open_frame = frames;
        frames++;
        element = 0;
        sample_opens[i] = 1'b1;
        if (open_frame < MAX_FRAMES)
          frame_start[open_frame] = i;
        sample_frame[i] = open_frame;
        sample_element[i] = 0;
      end else if (open_frame >= 0) begin
        element++;
        sample_frame[i] = open_frame;
        sample_element[i] = element;
      end else begin
        sample_frame[i] = -1;
        sample_element[i] = -1;
        case_regular = 1'b0;
      end
      if (open_frame >= 0 && element == FRAME_SIZE - 1)
        open_frame = -1;
    end
    if (open_frame >= 0 || frames != case_frames) begin
      fail($sformatf("the case opens %0d frames (last one %s), info.hex gives %0d", frames,
                     open_frame >= 0 ? "unfinished" : "complete", case_frames));
      $display("BENCH FAIL");
      $finish;
    end
    if (case_has_set1)
      case_regular = 1'b0;
    progress($sformatf("%0d samples, %0d frames, frame_error %0d, set 1 from frame %0d",
                       case_samples, case_frames, case_frame_error, set1_frame));
  endtask

  // Stream plan

  task automatic plan_stream(input int frames);
    int i;
    if (!case_regular && frames != case_frames) begin
      fail($sformatf("case %s can only be streamed once as a whole", case_name));
      frames = case_frames;
    end
    if (frames > MAX_STREAMED_FRAMES)
      frames = MAX_STREAMED_FRAMES;
    stream_frames = frames;
    stream_beams = frames * FRAME_SIZE;
    stream_length = case_regular ? frames * FRAME_SIZE : case_samples;
    for (i = 0; i <= stream_length; i++)
      gap_before[i] = 0;
    for (i = 0; i <= stream_beams; i++)
      stall_before[i] = 0;
    for (i = 0; i < MAX_STREAMED_FRAMES; i++) begin
      ready_mode[i] = READY_HIGH;
      ready_low[i] = 0;
      frame_open_cycle[i] = 0;
      frame_opened[i] = 1'b0;
      frame_gapped[i] = 1'b0;
      frame_early[i] = 1'b0;
      first_beam_cycle[i] = 0;
      first_beam_seen[i] = 1'b0;
      first_transfer_cycle[i] = 0;
    end
    bubble_percent = 0;
  endtask

  // Start the planned stream from its first sample
  task automatic start_stream(input int limit);
    source_limit <= limit;
    source_on <= 1'b1;
    stream_generation <= stream_generation + 1;
    @(posedge clk);
    @(posedge clk);
  endtask

  // Sample source

  // Move a frame's zone inside the table, so that the run reaches other table entries
  function automatic logic [6:0] map_zone(input logic [6:0] zone);
    if (int'(zone) >= 32)
      return zone;
    return zone ^ 7'(zone_flip);
  endfunction

  function automatic void take_sample(input int index);
    int position;
    int frame;
    position = index % case_samples;
    frame = frame_of_sample(index);
    if (sample_opens[position] && frame < MAX_STREAMED_FRAMES) begin
      frame_open_cycle[frame] = cycle;
      frame_opened[frame] = 1'b1;
      frame_early[frame] = sample_early[position];
      opened_epoch = reset_epoch;
    end
  endfunction

  function automatic int draw_bubble(input int index);
    int frame;
    if (bubble_percent == 0 || index >= stream_length)
      return 0;
    frame = frame_of_sample(index);
    if (frame < 0 || frame % 2 == 0 || sample_opens[index % case_samples])
      return 0;
    source_random = xorshift(source_random);
    if (source_random % 100 >= 32'(bubble_percent))
      return 0;
    source_random = xorshift(source_random);
    return 1 + int'(source_random % 3);
  endfunction

  always @(posedge clk) begin : source
    int          index;
    int          idle;
    int          frame;
    logic [43:0] word;
    index = source_index;
    idle = source_idle;
    if (source_generation != stream_generation) begin
      source_generation <= stream_generation;
      index = 0;
      idle = gap_before[0];
    end else if (source_offered && smp_ready === 1'b1) begin
      take_sample(index);
      index = index + 1;
      idle = (index < stream_length) ? gap_before[index] : 0;
      idle = idle + draw_bubble(index);
    end else if (!source_offered && idle > 0) begin
      idle = idle - 1;
    end
    if (smp_valid && !source_offered) begin
      if (smp_ready === 1'b1) begin
        stray_taken++;
        stray_taken_edge = cycle;
      end else begin
        stray_refused++;
      end
    end
    if (source_on && index < source_limit && index < stream_length && idle == 0) begin
      word = samples[index % case_samples];
      source_offered <= 1'b1;
      smp_valid <= 1'b1;
      smp_i     <= word[11:0];
      smp_q     <= word[23:12];
      smp_zone  <= map_zone(word[30:24]);
      smp_bin   <= word[38:31];
      smp_first <= word[39];
    end else begin
      source_random = xorshift(source_random);
      source_offered <= 1'b0;
      smp_valid <= stray_on || (cycle + 1 == stray_edge);
      smp_i     <= source_random[11:0];
      smp_q     <= source_random[23:12];
      smp_zone  <= source_random[30:24];
      smp_bin   <= source_random[31:24];
      smp_first <= source_random[3] & !stray_on & (cycle + 1 != stray_edge);
      if (source_on && index < stream_length) begin
        frame = frame_of_sample(index);
        if (frame >= 0 && frame < MAX_STREAMED_FRAMES && !sample_opens[index % case_samples])
          frame_gapped[frame] = 1'b1;
      end
    end
    source_index <= index;
    source_idle <= idle;
  end

  // Beam sink and checker

  function automatic void check_beam(input int index);
    logic [36:0] expected;
    logic [36:0] seen;
    int          frame;
    int          position;
    frame = index / FRAME_SIZE;
    position = index % FRAME_SIZE;
    if (index >= stream_beams) begin
      fail($sformatf("beam %0d transferred beyond the %0d beams of the stream", index, stream_beams));
      return;
    end
    expected = beams[index % case_beams][36:0];
    seen = {beam_exp, beam_q, beam_i};
    if (seen !== expected)
      fail($sformatf("frame %0d beam %0d: i %0d q %0d exp %0d, expected i %0d q %0d exp %0d",
                     frame, position, $signed(beam_i), $signed(beam_q), beam_exp,
                     $signed(expected[15:0]), $signed(expected[31:16]), expected[36:32]));
    if (beam_first !== (position == 0))
      fail($sformatf("frame %0d beam %0d: beam_first is %b", frame, position, beam_first));
    if (beam_last !== (position == FRAME_SIZE - 1))
      fail($sformatf("frame %0d beam %0d: beam_last is %b", frame, position, beam_last));
    if (position == 0) begin
      frame_exponent = beam_exp;
      if (frame < MAX_STREAMED_FRAMES)
        first_transfer_cycle[frame] = cycle;
    end else if (beam_exp !== frame_exponent) begin
      fail($sformatf("frame %0d beam %0d: beam_exp changed from %0d to %0d within the frame",
                     frame, position, frame_exponent, beam_exp));
    end
    if (position == FRAME_SIZE - 1 && (frame + 1) % 4 == 0)
      progress($sformatf("frame %0d delivered", frame));
  endfunction

  always @(posedge clk) begin : sink
    int   index;
    int   stall;
    int   frame;
    int   mode;
    logic next_ready;
    index = sink_index;
    stall = sink_stall;
    if (sink_generation != stream_generation) begin
      sink_generation <= stream_generation;
      index = 0;
      stall = stall_before[0];
    end else if (judge_clk) begin
      if (beam_valid === 1'b1 && index % FRAME_SIZE == 0 && index < stream_beams) begin
        frame = index / FRAME_SIZE;
        if (frame < MAX_STREAMED_FRAMES && !first_beam_seen[frame]) begin
          first_beam_seen[frame] = 1'b1;
          first_beam_cycle[frame] = cycle;
        end
      end
      if (beam_valid === 1'b1 && beam_ready) begin
        check_beam(index);
        index = index + 1;
        stall = (index < stream_beams) ? stall_before[index] : 0;
      end else if (!beam_ready && stall > 0) begin
        stall = stall - 1;
      end
    end
    if (stall > 0) begin
      next_ready = 1'b0;
    end else begin
      frame = index / FRAME_SIZE;
      mode = (index < stream_beams && frame < MAX_STREAMED_FRAMES) ? ready_mode[frame] : READY_HIGH;
      case (mode)
        READY_RANDOM: begin
          sink_random = xorshift(sink_random);
          next_ready = (sink_random % 100) >= 32'(ready_low[frame]);
        end
        READY_TOGGLE:
          next_ready = !beam_ready;
        default:
          next_ready = 1'b1;
      endcase
    end
    beam_ready <= next_ready;
    sink_index <= index;
    sink_stall <= stall;
  end

  // Port rules in the clk domain

  always @(negedge rst_n)
    rst_n_falls <= rst_n_falls + 1;

  always @(posedge clk) begin : clk_port_rules
    if (judge_clk) begin
      if (!rst_n && rst_n_low_before) begin
        if (smp_ready !== 1'b0)
          fail("smp_ready is high while rst_n is low");
        if (beam_valid !== 1'b0)
          fail("beam_valid is high while rst_n is low");
      end
      if (rst_n && !rst_n_low_before && rst_n_falls == rst_n_falls_seen) begin
        if (accept_forbidden && smp_ready !== 1'b0)
          fail("smp_ready is high while CTRL.enable is 0 and no frame is open");
        if (opened_epoch != reset_epoch && beam_valid !== 1'b0)
          fail("beam_valid is high before any frame was accepted after rst_n");
        if (stalled_before) begin
          if (beam_valid !== 1'b1)
            fail("beam_valid fell without a transfer");
          else if ({beam_i, beam_q, beam_exp, beam_first, beam_last} !== held_outputs)
            fail("beam outputs changed while beam_valid was high and beam_ready low");
        end
      end
      if (watch_input_block && smp_valid && smp_ready === 1'b0)
        input_block_seen = 1'b1;
    end
    rst_n_low_before <= !rst_n;
    rst_n_falls_seen <= rst_n_falls;
    stalled_before <= judge_clk && rst_n && beam_valid === 1'b1 && beam_ready === 1'b0;
    held_outputs <= {beam_i, beam_q, beam_exp, beam_first, beam_last};
  end

  // Port rules in the hclk domain

  always @(posedge hclk) begin : hclk_port_rules
    if (judge_hclk && !hresetn && hresetn_low_before)
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("the AHB-Lite slave is not idle while hresetn is low");
    hresetn_low_before <= !hresetn;
  end

  // Host bus master

  function automatic void batch_clear();
    batch_length = 0;
    batch_overflow = 1'b0;
  endfunction

  function automatic void batch_add(input logic write, input logic [12:0] address, input logic [31:0] data,
                                    input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ,
                                    input logic [2:0] burst = BURST_SINGLE);
    if (batch_length >= MAX_BATCH)
      batch_overflow = 1'b1;
    else
      batch_request[batch_length] = {write, address, size, trans, burst, data};
    batch_length++;
  endfunction

  // Unpack the requests before a batch runs
  task automatic unpack_batch();
    int i;
    if (batch_length > MAX_BATCH)
      batch_length = MAX_BATCH;
    for (i = 0; i < batch_length; i++) begin
      {batch_write[i], batch_address[i], batch_size[i], batch_trans[i], batch_burst[i], batch_data[i]}
        = batch_request[i];
      batch_read[i] = 32'd0;
      batch_response[i] = LOST;
    end
  endtask

  task automatic drive_address(input int index);
    hsel      <= #DRIVE_DELAY 1'b1;
    haddr     <= #DRIVE_DELAY batch_address[index];
    htrans    <= #DRIVE_DELAY batch_trans[index];
    hwrite    <= #DRIVE_DELAY batch_write[index];
    hsize     <= #DRIVE_DELAY batch_size[index];
    hburst    <= #DRIVE_DELAY batch_burst[index];
    hprot     <= #DRIVE_DELAY 4'(draw_host(16));
    hmastlock <= #DRIVE_DELAY 1'b0;
  endtask

  // Leave the bus idle, sometimes with the slave selected for an IDLE transfer
  task automatic drive_idle();
    hsel      <= #DRIVE_DELAY (draw_host(4) == 0);
    htrans    <= #DRIVE_DELAY TRANS_IDLE;
    haddr     <= #DRIVE_DELAY 13'(draw_host(8192));
    hwrite    <= #DRIVE_DELAY (draw_host(2) == 1);
    hsize     <= #DRIVE_DELAY 3'd2;
    hburst    <= #DRIVE_DELAY BURST_SINGLE;
    hprot     <= #DRIVE_DELAY 4'(draw_host(16));
    hmastlock <= #DRIVE_DELAY 1'b0;
  endtask

  task automatic host_abort();
    host_waiting = 1'b0;
    hsel <= #DRIVE_DELAY 1'b0;
    htrans <= #DRIVE_DELAY TRANS_IDLE;
  endtask

  // Run the batch as pipelined transfers; with now set the caller is just past an hclk edge
  task automatic serve_batch(input bit now);
    int i;
    int waits;
    bit error_first;
    if (!now)
      @(posedge hclk);
    if (batch_overflow)
      fail("host batch overflow");
    unpack_batch();
    if (batch_length == 0)
      return;
    drive_address(0);
    @(posedge hclk or negedge hresetn);
    if (!hresetn) begin
      host_abort();
      return;
    end
    for (i = 0; i < batch_length; i++) begin
      hwdata <= #DRIVE_DELAY batch_write[i] ? batch_data[i] : 32'(draw_host(32'h7FFF_FFFF));
      if (i + 1 < batch_length)
        drive_address(i + 1);
      else
        drive_idle();
      host_waiting = batch_trans[i][1];
      waits = 0;
      error_first = 1'b0;
      forever begin
        @(posedge hclk or negedge hresetn);
        if (!hresetn) begin
          host_abort();
          return;
        end
        if (hreadyout === 1'b1)
          break;
        if (hreadyout !== 1'b0)
          fail("hreadyout is unknown in a data phase");
        if (hresp === 1'b1)
          error_first = 1'b1;
        else if (error_first)
          fail("hresp fell between the two cycles of an ERROR response");
        waits++;
        if (waits > ACCESS_LIMIT) begin
          fail($sformatf("no response within %0d hclk cycles to the access at 0x%03h", ACCESS_LIMIT,
                         batch_address[i]));
          batch_response[i] = STUCK;
          host_abort();
          return;
        end
      end
      host_waiting = 1'b0;
      batch_read[i] = hrdata;
      if (hresp === 1'b1) begin
        if (!error_first)
          fail($sformatf("ERROR response to 0x%03h without its first cycle", batch_address[i]));
        batch_response[i] = ERROR;
      end else if (hresp === 1'b0) begin
        batch_response[i] = OKAY;
      end else begin
        fail("hresp is unknown at the end of a data phase");
        batch_response[i] = ERROR;
      end
      if (!batch_trans[i][1] && (waits != 0 || batch_response[i] != OKAY))
        fail("an IDLE or BUSY transfer did not get a zero-wait OKAY");
      if (!batch_write[i] && batch_response[i] == OKAY && $isunknown(hrdata))
        fail($sformatf("hrdata is unknown in the read of 0x%03h", batch_address[i]));
    end
  endtask

  // Hand the batch to the bus master process, which keeps the generated code small
  task automatic batch_run(input bit now);
    host_now = now;
    host_request = host_request + 1;
    wait (host_served == host_request);
  endtask

  initial begin : host_master
    host_request = 0;
    host_served = 0;
    host_now = 1'b0;
    forever begin
      wait (host_request != host_served);
      serve_batch(host_now);
      host_served = host_request;
    end
  end

  task automatic host_write(input logic [12:0] address, input logic [31:0] data, output int response);
    batch_clear();
    batch_add(1'b1, address, data);
    batch_run(1'b0);
    response = batch_response[0];
  endtask

  task automatic host_read(input logic [12:0] address, output logic [31:0] data, output int response);
    batch_clear();
    batch_add(1'b0, address, 32'd0);
    batch_run(1'b0);
    data = batch_read[0];
    response = batch_response[0];
  endtask

  task automatic expect_write(input logic [12:0] address, input logic [31:0] data);
    int response;
    host_write(address, data, response);
    if (response != OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h: response %0d, expected OKAY", data, address, response));
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    int          response;
    host_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %s (0x%03h): response %0d, expected OKAY", name, address, response));
    else if (data !== expected)
      fail($sformatf("read of %s (0x%03h): 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // Check only the bits under the mask
  task automatic expect_read_bits(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                  input string name);
    logic [31:0] data;
    int          response;
    host_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %s (0x%03h): response %0d, expected OKAY", name, address, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %s (0x%03h): 0x%08h, expected 0x%08h in bits 0x%08h", name, address, data, expected, mask));
  endtask

  task automatic expect_error(input logic write, input logic [12:0] address, input logic [2:0] size,
                              input string why);
    batch_clear();
    batch_add(write, address, 32'hFFFF_FFFF, size);
    batch_run(1'b0);
    if (batch_response[0] != ERROR)
      fail($sformatf("%s %s 0x%04h, hsize %0d: response %0d, expected ERROR", why,
                     write ? "write to" : "read of", address, size, batch_response[0]));
  endtask

  // Keep reading until the slave answers OKAY, which it does only once the clk domain runs
  task automatic wait_for_okay();
    logic [31:0] data;
    int          response;
    int          tries;
    for (tries = 0; tries < 50; tries++) begin
      host_read(ADDR_STATUS, data, response);
      if (response == OKAY)
        return;
    end
    fail("the slave still answers ERROR 50 accesses after reset");
  endtask

  // Resets

  task automatic assert_rst_n();
    rst_n = 1'b0;
    reset_epoch = reset_epoch + 1;
    accept_forbidden = 1'b1;
    source_on <= 1'b0;
  endtask

  // Release rst_n in the middle of a clk cycle and read CTRL on the second (ERROR) or, with late set, the third
  // (OKAY) hclk edge after clk edge 5 from the rise. A block that leaves reset one clk edge early answers the
  // second OKAY.
  task automatic release_rst_n_placed(input bit late);
    realtime start;
    realtime candidate;
    realtime edge_before;
    realtime margin;
    realtime best_margin;
    realtime best_edge;
    realtime best_clk;
    realtime rise;
    realtime sample_edge;
    int      expected;
    int      found;
    string   which;

    // Choose the first hclk edge after clk edge 5 (late) or 4, farthest from clk edges of six
    @(posedge hclk);
    start = $realtime;
    best_margin = -1.0;
    found = 0;
    for (int k = 1; k <= 40 && found < 6; k++) begin
      candidate = start + HCLK_PERIOD * k;
      void'(clk_edge_before(candidate, edge_before));
      if (edge_before - (late ? 4.5 : 3.5) * clk_edge_period < $realtime + 1.0)
        continue;
      found++;
      margin = candidate - edge_before;
      if (clk_edge_period - margin < margin)
        margin = clk_edge_period - margin;
      if (margin > best_margin) begin
        best_margin = margin;
        best_edge = candidate;
        best_clk = edge_before;
      end
    end
    rise = best_clk - (late ? 4.5 : 3.5) * clk_edge_period;
    sample_edge = best_edge + 2.0 * HCLK_PERIOD;
    expected = late ? OKAY : ERROR;
    which = late ? "third" : "second";

    // Release, then read
    #(rise - $realtime);
    rst_n = 1'b1;
    do
      @(posedge hclk);
    while ($realtime < sample_edge - 1.5 * HCLK_PERIOD);
    if ($realtime > sample_edge - 0.5 * HCLK_PERIOD)
      fail("missed the hclk edge before the placed access");
    batch_clear();
    batch_add(1'b0, ADDR_CTRL, 32'd0);
    batch_run(1'b1);
    progress($sformatf("rst_n released %0.3f ns after a clk edge; CTRL read sampled on the %s hclk edge after clk edge 5 (%0.3f ns from the nearest clk edge): response %0d",
                       clk_edge_period / 2.0, which, best_margin, batch_response[0]));
    if (batch_response[0] != expected)
      fail($sformatf("read sampled on the %s hclk edge after clk edge 5 from the rise of rst_n: response %0d, expected %0d",
                     which, batch_response[0], expected));
    else if (late && batch_read[0] !== 32'd0)
      fail($sformatf("CTRL reads 0x%08h in the first access after rst_n, expected 0", batch_read[0]));
  endtask

  task automatic reset_both();
    rst_n = 1'b1;
    hresetn = 1'b1;
    #1.1;
    assert_rst_n();
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    judge_clk = 1'b1;
    judge_hclk = 1'b1;

    // Release hresetn on an hclk edge and read in the first cycle after it, while rst_n is still low
    hresetn <= #DRIVE_DELAY 1'b1;
    batch_clear();
    batch_add(1'b0, ADDR_CTRL, 32'd0);
    batch_run(1'b1);
    if (batch_response[0] != ERROR)
      fail($sformatf("read in the first cycle after hresetn, with rst_n low: response %0d, expected ERROR",
                     batch_response[0]));

    // Release rst_n twice, with a placed read each
    release_rst_n_placed(1'b0);
    repeat (3) @(posedge clk);
    #1.1;
    assert_rst_n();
    repeat (3) @(posedge clk);
    release_rst_n_placed(1'b1);
    repeat (8) @(posedge clk);
  endtask

  // Register checks

  task automatic expect_reset_values(input logic [15:0] bin_step_expected);
    expect_read(ADDR_CTRL, 32'd0, "CTRL");
    expect_read(ADDR_STATUS, 32'd0, "STATUS");
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT");
    expect_read(ADDR_LAST_EXP, 32'd0, "LAST_EXP");
    expect_read(ADDR_BIN_BASE, 32'd0, "BIN_BASE");
    expect_read(ADDR_BIN_STEP, {16'd0, bin_step_expected}, "BIN_STEP");
    expect_read(ADDR_ZONE_COUNT, zone_count, "ZONE_COUNT");
  endtask

  task automatic expect_zones_kept();
    int zone;
    batch_clear();
    for (zone = 0; zone < 32; zone++)
      batch_add(1'b0, ADDR_ZONE + 13'(4 * zone), 32'd0);
    batch_run(1'b0);
    for (zone = 0; zone < 32; zone++)
      if (batch_response[zone] != OKAY || batch_read[zone] !== {8'd0, zones_now[zone]})
        fail($sformatf("ZONE[%0d] reads 0x%08h (response %0d), expected 0x%08h", zone, batch_read[zone],
                       batch_response[zone], zones_now[zone]));
  endtask

  task automatic expect_cal_words(input int count);
    int i;
    int element [0:1023];
    batch_clear();
    for (i = 0; i < count; i++) begin
      element[i] = draw_host(1024);
      batch_add(1'b0, ADDR_CAL + 13'(4 * element[i]), 32'd0);
    end
    batch_run(1'b0);
    for (i = 0; i < count; i++)
      if (batch_response[i] != OKAY || batch_read[i] !== cal_now[element[i]])
        fail($sformatf("CAL[%0d] reads 0x%08h (response %0d), expected 0x%08h", element[i], batch_read[i],
                       batch_response[i], cal_now[element[i]]));
  endtask

  // Initialization

  task automatic write_set1_now();
    int i;
    batch_clear();
    for (i = 0; i < 1024; i++)
      if (cal1[i][31:0] != cal0[i][31:0])
        batch_add(1'b1, ADDR_CAL + 13'(4 * i), cal1[i][31:0]);
    for (i = 0; i < 32; i++)
      if (zones1[i][31:0] != zones0[i][31:0])
        batch_add(1'b1, ADDR_ZONE + 13'(4 * map_zone(7'(i))), zones1[i][31:0]);
    if (setup1[0][31:0] != setup0[0][31:0])
      batch_add(1'b1, ADDR_BIN_BASE, setup1[0][31:0]);
    if (setup1[1][31:0] != setup0[1][31:0])
      batch_add(1'b1, ADDR_BIN_STEP, setup1[1][31:0]);
    batch_run(1'b0);
    for (i = 0; i < batch_length; i++)
      if (batch_response[i] != OKAY)
        fail($sformatf("set 1 write to 0x%04h: response %0d", batch_address[i], batch_response[i]));
    for (i = 0; i < 1024; i++)
      cal_now[i] = cal1[i][31:0];
    for (i = 0; i < 32; i++)
      zones_now[map_zone(7'(i))] = zones1[i][23:0];
    bin_base_now = setup1[0][15:0];
    bin_step_now = setup1[1][15:0];
  endtask

  task automatic initialize_block(input bit write_zones);
    int i;
    int last;
    wait_for_okay();
    progress(write_zones ? "writing the calibration table, zones, BIN_BASE and BIN_STEP"
                         : "writing the calibration table, BIN_BASE and BIN_STEP");
    batch_clear();
    for (i = 0; i < 1024; i++)
      batch_add(1'b1, ADDR_CAL + 13'(4 * i), cal0[i][31:0], 3'd2, (i % 256 == 0) ? TRANS_NONSEQ : TRANS_SEQ,
                BURST_INCR);
    if (write_zones)
      for (i = 0; i < 32; i++)
        batch_add(1'b1, ADDR_ZONE + 13'(4 * map_zone(7'(i))), zones0[i][31:0]);
    batch_add(1'b1, ADDR_BIN_BASE, setup0[0][31:0]);
    batch_add(1'b1, ADDR_BIN_STEP, setup0[1][31:0]);
    batch_add(1'b0, ADDR_ZONE_COUNT, 32'd0);
    batch_run(1'b0);
    last = batch_length - 1;
    for (i = 0; i < batch_length; i++)
      if (batch_response[i] != OKAY)
        fail($sformatf("initialization access to 0x%04h: response %0d", batch_address[i], batch_response[i]));
    zone_count = int'(batch_read[last]);
    if (zone_count < 32 || zone_count > 96)
      fail($sformatf("ZONE_COUNT reads %0d, outside 32 to 96", zone_count));
    for (i = 0; i < 1024; i++)
      cal_now[i] = cal0[i][31:0];
    if (write_zones)
      for (i = 0; i < 32; i++)
        zones_now[map_zone(7'(i))] = zones0[i][23:0];
    bin_base_now = setup0[0][15:0];
    bin_step_now = setup0[1][15:0];
    if (case_has_set1 && set1_frame == 0)
      write_set1_now();

    // Enable
    accept_forbidden = 1'b0;
    expect_write(ADDR_CTRL, 32'd1);
    progress($sformatf("enabled, ZONE_COUNT %0d", zone_count));
  endtask

  // Configuration set 1 while frames flow

  // Calibrated sample {c_q, c_i} of the revision
  function automatic logic [31:0] calibrate(input logic [23:0] sample, input logic [31:0] word);
    longint x_i;
    longint x_q;
    longint g_r;
    longint g_q;
    longint sum [2];
    longint rounded;
    logic [15:0] part [2];
    x_i = longint'($signed(sample[11:0]));
    x_q = longint'($signed(sample[23:12]));
    g_r = longint'($signed(word[15:0]));
    g_q = longint'($signed(word[31:16]));
`ifdef FELDSPAR_FINAL
    sum[0] = x_i * g_r - x_q * g_q;
    sum[1] = x_i * g_q + x_q * g_r;
`else
    sum[0] = x_i * g_r;
    sum[1] = x_q * g_r;
`endif
    for (int k = 0; k < 2; k++) begin
      rounded = (sum[k] + 512) >>> 10;
      if (rounded > 32767)
        rounded = 32767;
      if (rounded < -32768)
        rounded = -32768;
      part[k] = 16'(rounded);
    end
    return {part[1], part[0]};
  endfunction

  // Find another word for an element that gives this sample the same calibrated value
`ifdef FELDSPAR_FINAL
  // Both gains act, so try gain pairs up to four steps away, nearest first; found is 0 if none fits
  function automatic logic [31:0] equal_gain_word(input logic [31:0] word, input logic [23:0] sample,
                                                  output bit found);
    logic [31:0] candidate;
    found = 1'b0;
    for (int radius = 1; radius <= 4; radius++)
      for (int real_step = -radius; real_step <= radius; real_step++)
        for (int quadrature_step = -radius; quadrature_step <= radius; quadrature_step++)
          if (real_step == radius || real_step == -radius || quadrature_step == radius
              || quadrature_step == -radius) begin
            candidate = {word[31:16] + 16'(quadrature_step), word[15:0] + 16'(real_step)};
            if (calibrate(sample, candidate) == calibrate(sample, word)) begin
              found = 1'b1;
              return candidate;
            end
          end
    return word;
  endfunction
`else
  // A real gain a few steps away, else a changed quadrature gain, which the base ignores
  function automatic logic [31:0] equal_gain_word(input logic [31:0] word, input logic [23:0] sample,
                                                  output bit found);
    logic [31:0] candidate;
    found = 1'b1;
    for (int step = 1; step <= 256; step++) begin
      if (step % 2 == 1)
        candidate = {word[31:16], word[15:0] - 16'((step + 1) / 2)};
      else
        candidate = {word[31:16], word[15:0] + 16'(step / 2)};
      if (calibrate(sample, candidate) == calibrate(sample, word))
        return candidate;
    end
    return {~word[31:16], word[15:0]};
  endfunction
`endif

`ifdef FELDSPAR_FINAL
  // A word that gives this sample the same value while each of its gains alone, with the other from the old word,
  // changes it; found is 0 if no pair of gains up to four steps away does
  function automatic logic [31:0] torn_gain_word(input logic [31:0] word, input logic [23:0] sample,
                                                 output bit found);
    logic [31:0] candidate;
    logic [31:0] value;
    found = 1'b0;
    value = calibrate(sample, word);
    for (int radius = 1; radius <= 4; radius++)
      for (int real_step = -radius; real_step <= radius; real_step++)
        for (int quadrature_step = -radius; quadrature_step <= radius; quadrature_step++)
          if (real_step == radius || real_step == -radius || quadrature_step == radius
              || quadrature_step == -radius) begin
            candidate = {word[31:16] + 16'(quadrature_step), word[15:0] + 16'(real_step)};
            if (calibrate(sample, candidate) == value && calibrate(sample, {word[31:16], candidate[15:0]}) != value
                && calibrate(sample, {candidate[31:16], word[15:0]}) != value) begin
              found = 1'b1;
              return candidate;
            end
          end
    return word;
  endfunction
`else
  // The base ignores the quadrature gain, so no word can tear; take any word that gives the same value
  function automatic logic [31:0] torn_gain_word(input logic [31:0] word, input logic [23:0] sample,
                                                 output bit found);
    return equal_gain_word(word, sample, found);
  endfunction
`endif

  // Write an element while its sample of the running frame is offered, where the order is free, from lead samples
  // before it
  // Both permitted gains give this sample the same value, so the frame's vector holds either way.
  task automatic race_calibration_write(input int element, input int position, input logic [31:0] word,
                                        input int lead, output bit between);
    logic [31:0] data;
    int          response;
    int          at_address;
    int          at_okay;
    wait (source_index >= position - lead);
    at_address = -1;
    fork
      host_write(ADDR_CAL + 13'(4 * element), word, response);
      begin
        wait (host_waiting);
        at_address = source_index;
      end
    join
    at_okay = source_index;
    between = (at_address >= 0 && at_address <= position && at_okay > position);
    progress($sformatf("CAL[%0d] 0x%08h written over 0x%08h as stream sample %0d is offered: address phase at %0d, OKAY at %0d%s",
                       element, word, cal_now[element], position, at_address, at_okay,
                       between ? ", between the bounds" : ""));
    cal_now[element] = word;
    if (response != OKAY)
      fail($sformatf("racing write of CAL[%0d]: response %0d", element, response));
    host_read(ADDR_CAL + 13'(4 * element), data, response);
    if (response != OKAY || data !== word)
      fail($sformatf("CAL[%0d] reads 0x%08h after its racing write (response %0d), expected 0x%08h", element, data,
                     response, word));
  endtask

  task automatic apply_set1();
    int i;
    int previous;
    int position;
    bit contiguous;
    int first_race;
    int element;
    bit found;
    logic [31:0] racing_word;
    int between_count;
    int torn_races;
    bit between;
    bit raced [0:1023];
    foreach (raced[element])
      raced[element] = 1'b0;
    previous = set1_frame - 1;
    contiguous = 1'b1;
    for (i = 0; i < FRAME_SIZE; i++) begin
      position = frame_start[previous] + i;
      if (position >= case_samples || sample_frame[position] != previous || sample_element[position] != i)
        contiguous = 1'b0;
    end

    // Write zones and bins once the frame before has opened
    wait (source_index > frame_start[previous]);
    progress($sformatf("writing zone and bin changes during frame %0d", previous));
    batch_clear();
    for (i = 0; i < 32; i++)
      if (zones1[i][31:0] != zones0[i][31:0])
        batch_add(1'b1, ADDR_ZONE + 13'(4 * map_zone(7'(i))), zones1[i][31:0]);
    if (setup1[0][31:0] != setup0[0][31:0])
      batch_add(1'b1, ADDR_BIN_BASE, setup1[0][31:0]);
    if (setup1[1][31:0] != setup0[1][31:0])
      batch_add(1'b1, ADDR_BIN_STEP, setup1[1][31:0]);
    batch_run(1'b0);
    for (i = 0; i < batch_length; i++)
      if (batch_response[i] != OKAY)
        fail($sformatf("set 1 write to 0x%04h: response %0d", batch_address[i], batch_response[i]));
    for (i = 0; i < 32; i++)
      zones_now[map_zone(7'(i))] = zones1[i][23:0];
    bin_base_now = setup1[0][15:0];
    bin_step_now = setup1[1][15:0];

    // Write each low element after its sample of the frame before has been taken
    progress("writing calibration changes of elements 0 to 511 during traffic");
    for (i = 0; i < FRAME_SIZE / 2; i++)
      if (cal1[i][31:0] != cal0[i][31:0]) begin
        position = contiguous ? frame_start[previous] + i : frame_start[set1_frame] - 1;
        wait (source_index > position);
        expect_write(ADDR_CAL + 13'(4 * i), cal1[i][31:0]);
        cal_now[i] = cal1[i][31:0];
      end

    // Race four elements, one in each bank, against their samples
    if (contiguous) begin
      between_count = 0;
      first_race = source_index - frame_start[previous] + 40;
      first_race = first_race - first_race % 4;
      for (i = 0; i < 4; i++) begin

        // Move on within the bank to a sample that some other word calibrates alike
        element = first_race + 64 * i + i;
        found = 1'b0;
        for (int tries = 0; tries < 8 && !found && element < FRAME_SIZE; tries++) begin
          racing_word = equal_gain_word(cal_now[element], samples[frame_start[previous] + element][23:0], found);
          if (!found)
            element += 4;
        end
        if (found) begin
          race_calibration_write(element, frame_start[previous] + element, racing_word, 8, between);
          raced[element] = 1'b1;
          between_count += int'(between);
        end else if (element < FRAME_SIZE) begin
          fail($sformatf("no word near the old one gives the same value to any element of bank %0d tried", i));
        end
      end
      if (between_count == 0)
        fail("no racing calibration write fell between the bounds");

      // Race torn-word elements, starting earlier so that the block may take the new word
      // A torn word changes its sample's value but reaches a beam only where the block exponent lets it through, so
      // the final races every such element left in the frame.
      torn_races = 0;
      element = source_index - frame_start[previous] + 16;
      while (element < FRAME_SIZE && (TORN_RULE || torn_races == 0)) begin
        racing_word = torn_gain_word(cal_now[element], samples[frame_start[previous] + element][23:0], found);
        if (!found) begin
          element++;
          continue;
        end
`ifdef FELDSPAR_FINAL
        progress($sformatf("racing CAL[%0d] with a word whose gains alone would each change its sample", element));
`else
        progress($sformatf("racing CAL[%0d] early; the base ignores the quadrature gain, so no word can tear", element));
`endif
        race_calibration_write(element, frame_start[previous] + element, racing_word, 12, between);
        raced[element] = 1'b1;
        torn_races++;
        if (!between)
          fail($sformatf("the early race of CAL[%0d] did not fall between the bounds", element));
        element = source_index - frame_start[previous] + 16;
      end
      if (torn_races == 0)
        fail("no element left in the frame has a word that only a torn write would show");
    end

    // Write the high elements while the input pauses before the new frame
    wait (source_index >= frame_start[set1_frame]);
    progress("writing calibration changes of elements 512 to 1023 and of the raced elements during an input pause");
    for (i = 0; i < FRAME_SIZE; i++)
      if ((i >= FRAME_SIZE / 2 && cal1[i][31:0] != cal0[i][31:0]) || raced[i]) begin
        expect_write(ADDR_CAL + 13'(4 * i), cal1[i][31:0]);
        cal_now[i] = cal1[i][31:0];
      end
    @(posedge clk);
    source_limit <= stream_length;
    progress($sformatf("frame %0d released", set1_frame));
  endtask

  task automatic run_stream();
    if (case_has_set1 && set1_frame > 0) begin
      start_stream(frame_start[set1_frame]);
      apply_set1();
    end else begin
      start_stream(stream_length);
    end
  endtask

  // Figures and end checks

  task automatic report_latency();
    int     frame;
    int     counted;
    longint latency;
    longint worst;
    worst = -1;
    counted = 0;
    for (frame = 0; frame < stream_frames && frame < MAX_STREAMED_FRAMES; frame++) begin
      if (!frame_opened[frame] || !first_beam_seen[frame] || frame_gapped[frame] || frame_early[frame])
        continue;
      latency = first_beam_cycle[frame] - frame_open_cycle[frame];
      counted++;
      if (latency > worst)
        worst = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("frame %0d: first beam %0d cycles after its first sample, limit %0d", frame, latency,
                       LATENCY_LIMIT));
    end
    if (counted == 0)
      fail("no frame entered at full rate, so no first-beam latency was measured");
    else
      $display("FIGURE first_beam_latency %0d", worst);
  endtask

  task automatic report_frame_period();
    int     first;
    int     last;
    longint period;
    first = 2;
    last = stream_frames - 1;
    if (last - first < 2) begin
      fail("too few frames to measure the frame period");
      return;
    end
    period = (first_transfer_cycle[last] - first_transfer_cycle[first] + (last - first) / 2) / (last - first);
    $display("FIGURE cycles_per_frame %0d", period);
    if (period > FRAME_SIZE)
      fail($sformatf("frame period %0d cycles in back-to-back traffic, expected %0d", period, FRAME_SIZE));
  endtask

  task automatic finish_stream(input int frames_counted);
    logic [4:0] last_exp;
    progress($sformatf("waiting for %0d beams", stream_beams));
    wait (sink_index >= stream_beams);
    progress("all beams delivered");
    repeat (300) @(posedge clk);
    last_exp = beams[(stream_beams - 1) % case_beams][36:32];
    expect_read_bits(ADDR_STATUS, {30'd0, case_frame_error, 1'b0}, STATUS_EVENTS, "STATUS");
    expect_read(ADDR_FRAME_COUNT, 32'(frames_counted), "FRAME_COUNT");
    expect_read(ADDR_LAST_EXP, {27'd0, last_exp}, "LAST_EXP");
  endtask

  // Runs

  task automatic run_workload();
    plan_stream(case_frames);
    initialize_block(1'b1);
    run_stream();
    finish_stream(stream_frames);
    report_frame_period();
    report_latency();
  endtask

  task automatic run_bubbles();
    int frame;
    plan_stream(case_regular ? 10 : case_frames);
    bubble_percent = 25;
    zone_flip = 7;
    for (frame = 1; frame < stream_frames; frame++)
      if (case_regular)
        gap_before[frame * FRAME_SIZE] = draw_host(41);
    initialize_block(1'b1);
    run_stream();
    finish_stream(stream_frames);
    report_latency();
  endtask

  task automatic run_backpressure();
    int frame;
    int stalled;
    plan_stream(case_regular ? 8 : case_frames);

    // Mix random ready, ready toggling every cycle and ready held high
    for (frame = 0; frame < stream_frames; frame++) begin
      case (frame % 8)
        0, 2, 6, 7:
          ready_mode[frame] = READY_RANDOM;
        1, 5:
          ready_mode[frame] = READY_TOGGLE;
        default:
          ready_mode[frame] = READY_HIGH;
      endcase
      ready_low[frame] = 10 + 20 * (frame % 4);
    end

    // Stall inside column 31 of two frames in a row, one in each buffer
    stalled = (stream_frames >= 5) ? 3 : stream_frames - 2;
    if (stalled < 0)
      stalled = 0;
    stall_before[stalled * FRAME_SIZE + 1000] = 2500;
    if (stalled + 1 < stream_frames)
      stall_before[(stalled + 1) * FRAME_SIZE + 1000] = 2500;

    initialize_block(1'b1);
    run_stream();
    for (frame = stalled; frame <= stalled + 1 && frame < stream_frames; frame++) begin
      wait (sink_index >= frame * FRAME_SIZE + 1000);
      progress($sformatf("beam_ready held low at frame %0d beam 1000; reading calibration words", frame));
      input_block_seen = 1'b0;
      watch_input_block = 1'b1;
      expect_cal_words(24);
      if (sink_index != frame * FRAME_SIZE + 1000)
        fail($sformatf("the calibration reads outlasted the stall in frame %0d", frame));
      wait (sink_index > frame * FRAME_SIZE + 1000);
      watch_input_block = 1'b0;
      if (source_index < stream_length && !input_block_seen)
        fail($sformatf("smp_ready never fell during the stall in frame %0d", frame));
    end
    finish_stream(stream_frames);
  endtask

  task automatic run_gaps();
    int element;
    plan_stream(case_regular ? 9 : case_frames);
    if (!case_regular || stream_frames < 9) begin
      fail("the gaps run needs a case that can be streamed as nine whole frames");
      return;
    end

    zone_flip = 26;

    // Isolate frame 0, then gaps of 1, 15, 17 and 40 cycles
    gap_before[1 * FRAME_SIZE] = 4000;
    gap_before[2 * FRAME_SIZE] = 1;
    gap_before[3 * FRAME_SIZE] = 15;
    gap_before[4 * FRAME_SIZE] = 17;
    gap_before[5 * FRAME_SIZE] = 40;

    // Follow frame 5 with five samples of frame 6 and a pause
    gap_before[6 * FRAME_SIZE + 5] = 500;

    // Follow frame 7 with a frame at one sample every ten cycles
    for (element = 0; element < FRAME_SIZE; element++)
      gap_before[8 * FRAME_SIZE + element] = 9;

    initialize_block(1'b1);
    run_stream();
    wait (sink_index >= FRAME_SIZE);
    progress("isolated frame delivered");
    repeat (20) @(posedge clk);
    expect_read_bits(ADDR_STATUS, 32'd0, STATUS_EVENTS, "STATUS after the isolated frame");
    expect_read(ADDR_FRAME_COUNT, 32'd1, "FRAME_COUNT after the isolated frame");
    finish_stream(stream_frames);
    report_latency();
  endtask

  // Order of an hclk edge and the ones after it against clk, and their least distance from a clk edge
  function automatic longint hclk_pattern(input realtime first, output realtime clearance);
    realtime edge_before;
    realtime distance;
    longint  previous;
    longint  number;
    longint  pattern;
    pattern = 0;
    clearance = clk_edge_period;
    previous = clk_edge_before(first, edge_before);
    for (int m = 0; m <= PATTERN_EDGES; m++) begin
      number = clk_edge_before(first + HCLK_PERIOD * m, edge_before);
      distance = first + HCLK_PERIOD * m - edge_before;
      if (clk_edge_period - distance < distance)
        distance = clk_edge_period - distance;
      if (distance < clearance)
        clearance = distance;
      if (m > 0)
        pattern = pattern * 8 + (number - previous);
      previous = number;
    end
    return pattern;
  endfunction

  // Clear STATUS.frame_error with no sample near and check that it reads 0
  task automatic clear_frame_error_quietly();
    expect_write(ADDR_STATUS, 32'h0000_0002);
    expect_read_bits(ADDR_STATUS, 32'd0, STATUS_EVENTS, "STATUS after a clear with no frame error near");
  endtask

  // Read STATUS or clear frame_error on an hclk edge of the reference order against clk, with one stray sample
  // taken offset clk edges after the last clk edge before the address phase
  task automatic placed_status_access(input logic write, input int offset, output logic [31:0] data);
    realtime sample_edge;
    realtime edge_before;
    realtime clearance;
    longint  base;
    int      tries;
    int      response;
    @(posedge hclk);
    sample_edge = $realtime + HCLK_PERIOD;
    for (tries = 0; tries < 2000; tries++) begin
      sample_edge = sample_edge + HCLK_PERIOD;
      base = clk_edge_before(sample_edge, edge_before);
      if (base + offset > clk_edge_number + 2 && hclk_pattern(sample_edge, clearance) == placed_pattern
          && clearance >= PLACED_CLEARANCE)
        break;
    end
    if (tries == 2000) begin
      fail("no hclk edge in the next 2,000 has the reference order against clk");
      data = 32'd0;
      return;
    end
    stray_taken_edge = -1;
    stray_edge = base + offset;
    do
      @(posedge hclk);
    while ($realtime < sample_edge - 1.5 * HCLK_PERIOD);
    batch_clear();
    batch_add(write, ADDR_STATUS, 32'h0000_0002);
    batch_run(1'b1);
    data = batch_read[0];
    if (batch_response[0] != OKAY)
      fail($sformatf("placed %s STATUS: response %0d, expected OKAY", write ? "write to" : "read of",
                     batch_response[0]));

    // Check the stray's edge
    wait (clk_edge_number >= stray_edge + 16);
    if (stray_taken_edge != stray_edge)
      fail($sformatf("the stray sample for clk edge %0d was taken on edge %0d", stray_edge, stray_taken_edge));
    stray_edge = -1;
    if (write) begin
      host_read(ADDR_STATUS, data, response);
      if (response != OKAY)
        fail($sformatf("read of STATUS after a placed clear: response %0d, expected OKAY", response));
    end
  endtask

  // Race one frame error against a clear in the cycle before the clear's, in it and after it
  // No port shows the clear's cycle. A read placed alike acts in the same cycle, so the last stray that such a read
  // still sees lands in the cycle before.
  task automatic race_clear_exactly();
    int          seen;
    int          unseen;
    int          middle;
    int          offset;
    string       which;
    logic [31:0] data;
    realtime     edge_before;
    realtime     clearance;
    realtime     best_clearance;
    realtime     candidate;
    realtime     best_edge;

    // Choose the reference order
    @(posedge hclk);
    best_clearance = -1.0;
    for (int k = 2; k < 16; k++) begin
      candidate = $realtime + HCLK_PERIOD * k;
      void'(hclk_pattern(candidate, clearance));
      if (clearance > best_clearance) begin
        best_clearance = clearance;
        best_edge = candidate;
      end
    end
    placed_pattern = hclk_pattern(best_edge, clearance);
    void'(clk_edge_before(best_edge, edge_before));
    progress($sformatf("placing STATUS accesses on hclk edges %0.3f ns after a clk edge, at least %0.3f ns from clk edges for %0d hclk cycles",
                       best_edge - edge_before, best_clearance, PATTERN_EDGES));

    // Bound the offsets
    seen = 0;
    unseen = 64;
    clear_frame_error_quietly();
    placed_status_access(1'b0, seen, data);
    if (data[1] !== 1'b1)
      fail($sformatf("a placed read misses a stray sample on the clk edge before its address phase: STATUS 0x%08h", data));
    clear_frame_error_quietly();
    placed_status_access(1'b0, unseen, data);
    if (data[1] !== 1'b0)
      fail($sformatf("a placed read sees a stray sample 64 clk edges after its address phase: STATUS 0x%08h", data));

    // Bisect for the last seen offset
    while (unseen - seen > 1) begin
      middle = (seen + unseen) / 2;
      clear_frame_error_quietly();
      placed_status_access(1'b0, middle, data);
      if (data[1] === 1'b1)
        seen = middle;
      else
        unseen = middle;
    end
    progress($sformatf("a placed read sees a stray sample up to %0d clk edges after its hclk edge", seen));

    // Race the clears
    for (offset = seen; offset <= seen + 2; offset++) begin
      if (offset == seen)
        which = "one cycle before";
      else if (offset == seen + 1)
        which = "in";
      else
        which = "one cycle after";
      clear_frame_error_quietly();
      placed_status_access(1'b1, offset, data);
      progress($sformatf("clear with a stray sample %0d clk edges after its hclk edge, %s the clear's cycle: STATUS 0x%08h",
                         offset, which, data));
      if ((data & STATUS_EVENTS) !== {30'd0, offset != seen, 1'b0})
        fail($sformatf("clear with its error %s the clear's cycle: STATUS reads 0x%08h, expected 0x%08h", which, data,
                       {30'd0, offset != seen, 1'b0}));
    end
    clear_frame_error_quietly();
  endtask

  task automatic run_malformed();
    plan_stream(case_frames);
    initialize_block(1'b1);
    run_stream();
    finish_stream(stream_frames);
    if (!case_frame_error)
      fail("the malformed run needs a case that sets STATUS.frame_error");

    // Clear frame_error by writing 1 to it
    expect_write(ADDR_STATUS, 32'h0000_0001);
    expect_read_bits(ADDR_STATUS, {30'd0, case_frame_error, 1'b0}, STATUS_EVENTS, "STATUS after writing 0 to frame_error");
    expect_write(ADDR_STATUS, 32'h0000_0002);
    expect_read_bits(ADDR_STATUS, 32'd0, STATUS_EVENTS, "STATUS after writing 1 to frame_error");

    // Clear frame_error while a stray sample is dropped in every cycle
    // The clear lands in the clk domain at a cycle no port shows, so the strays cover the whole write, and an
    // error after the clear cycle sets the bit as well.
    progress("clearing STATUS.frame_error while a stray sample arrives in every cycle");
    stray_taken = 0;
    stray_refused = 0;
    stray_on = 1'b1;
    repeat (8) @(posedge clk);
    expect_write(ADDR_STATUS, 32'h0000_0002);
    repeat (40) @(posedge clk);
    stray_on = 1'b0;
    repeat (20) @(posedge clk);
    progress($sformatf("%0d stray samples dropped, %0d refused", stray_taken, stray_refused));
    if (stray_taken < 48 || stray_refused != 0)
      fail("smp_ready did not take a stray sample in every cycle of the clear");
    expect_read_bits(ADDR_STATUS, 32'h0000_0002, STATUS_EVENTS, "STATUS after a clear among new frame errors");
    expect_write(ADDR_STATUS, 32'h0000_0002);
    expect_read_bits(ADDR_STATUS, 32'd0, STATUS_EVENTS, "STATUS after a clear with no new frame error");
    race_clear_exactly();
    report_latency();
  endtask

  task automatic run_calzone();
    int i;
    plan_stream(case_frames);
    if (!case_has_set1)
      fail("the calzone run needs a case with configuration set 1");
    initialize_block(1'b1);
    run_stream();
    finish_stream(stream_frames);

    // Read back every changed word
    for (i = 0; i < 1024; i++)
      if (cal1[i][31:0] != cal0[i][31:0])
        expect_read(ADDR_CAL + 13'(4 * i), cal_now[i], $sformatf("CAL[%0d]", i));
    expect_zones_kept();
    expect_read(ADDR_BIN_BASE, {16'd0, bin_base_now}, "BIN_BASE");
    expect_read(ADDR_BIN_STEP, {16'd0, bin_step_now}, "BIN_STEP");
    report_latency();
  endtask

  task automatic run_levels();
    int frame;
    int stalls;
    plan_stream(case_frames);
    zone_flip = 12;

    // Stall halfway through each loud frame that a quieter one follows
    stalls = 0;
    for (frame = 0; frame + 1 < stream_frames; frame++)
      if (beams[frame * FRAME_SIZE][36:32] >= 5'd8
          && beams[(frame + 1) * FRAME_SIZE][36:32] < beams[frame * FRAME_SIZE][36:32]) begin
        stall_before[frame * FRAME_SIZE + 512] = 300;
        stalls++;
      end
    if (stalls == 0)
      fail("the levels run needs a loud frame followed by a quieter one");
    progress($sformatf("%0d stalls of 300 cycles inside loud frames", stalls));
    initialize_block(1'b1);
    run_stream();
    finish_stream(stream_frames);
  endtask

  // Assert rst_n while an access waits for its response
  task automatic reset_during_access(input logic write, input logic [12:0] address, input logic [31:0] data);
    bit hit;
    hit = 1'b0;
    batch_clear();
    batch_add(write, address, data);
    fork
      batch_run(1'b0);
      begin
        wait (host_waiting);
        repeat (2) @(posedge hclk);
        #6.1;
        hit = host_waiting;
        assert_rst_n();
      end
    join
    progress($sformatf("rst_n asserted %s the %s of 0x%04h, response %0d", hit ? "during" : "after",
                       write ? "write" : "read", address, batch_response[0]));
    if (!hit)
      fail("the access ended before rst_n was asserted, so the reset did not cut it");
    if (batch_response[0] != OKAY && batch_response[0] != ERROR)
      fail("an access cut by rst_n did not end with OKAY or ERROR");
  endtask

  task automatic expect_errors_in_reset();
    progress("checking ERROR responses while rst_n is low");
    expect_error(1'b0, ADDR_CTRL, 3'd2, "in rst_n,");
    expect_error(1'b1, ADDR_BIN_BASE, 3'd2, "in rst_n,");
    expect_error(1'b0, ADDR_ZONE + 13'd4, 3'd2, "in rst_n,");
    expect_error(1'b1, ADDR_CAL + 13'd12, 3'd2, "in rst_n,");
    expect_error(1'b0, ADDR_ZONE_COUNT, 3'd2, "in rst_n,");
  endtask

  // Assert rst_n just after an hclk edge and write a spare zone with its address phase on a later edge
  task automatic reset_before_address(input int edges);
    logic [12:0] address;
    address = ADDR_ZONE + 13'(4 * spare_zone);
    @(posedge hclk);
    #3.0;
    assert_rst_n();
    repeat (edges - 1) @(posedge hclk);
    batch_clear();
    batch_add(1'b1, address, {8'd0, ~zones_now[spare_zone]});
    batch_run(1'b1);
    progress($sformatf("write sampled on hclk edge %0d after rst_n fell: response %0d", edges, batch_response[0]));
    if (batch_response[0] != ERROR)
      fail($sformatf("write sampled on hclk edge %0d after rst_n fell: response %0d, expected ERROR", edges,
                     batch_response[0]));
    repeat (3) @(posedge clk);
    release_rst_n_placed(edges == 2);
    wait_for_okay();
    expect_read(address, {8'd0, zones_now[spare_zone]}, "spare ZONE after a write refused in rst_n");
  endtask

  task automatic run_rst();
    int          round;
    int          response;
    plan_stream(case_frames);
    initialize_block(1'b1);
    for (round = 0; round < 2; round++) begin
      run_stream();
      wait (sink_index >= 1500 + round * 1100);
      progress($sformatf("%0d beams delivered, asserting rst_n", sink_index));
      if (round == 0)
        reset_during_access(1'b0, ADDR_CAL + 13'(4 * 77), 32'd0);
      else
        reset_during_access(1'b1, ADDR_BIN_STEP, 32'h0000_0BAD);
      repeat (3) @(posedge clk);
      expect_errors_in_reset();

      // Release rst_n between the address phase of a write and the edge that samples it, long before the slave
      // answers OKAY again
      @(posedge hclk);
      batch_clear();
      batch_add(1'b1, ADDR_BIN_STEP, 32'h0000_5A5A);
      fork
        batch_run(1'b1);
        begin
          #11.3;
          rst_n = 1'b1;
        end
      join
      response = batch_response[0];
      progress($sformatf("write in the first cycle after rst_n: response %0d", response));
      if (response != ERROR)
        fail($sformatf("write sampled 8.7 ns after rst_n rose: response %0d, expected ERROR", response));
      wait_for_okay();
      expect_reset_values(16'h0000);
      progress("reading the zone table after rst_n");
      expect_zones_kept();
      plan_stream(case_frames);
      initialize_block(1'b0);
    end
    run_stream();
    finish_stream(stream_frames);
    report_latency();

    // Assert rst_n one and two hclk edges before an address phase
    spare_zone = find_spare_zone();
    if (spare_zone < 0)
      fail("every zone is used by the case, so no zone is left to probe the reset with");
    else
      for (int edges = 1; edges <= 2; edges++)
        reset_before_address(edges);
  endtask

  // Pulse hresetn for one hclk cycle while an access waits, then access in the first cycle after it
  task automatic pulse_during_access(input logic write, input int element, input int offset, input bit zone_target,
                                     input real delay);
    logic [23:0] marker;
    logic [12:0] address;
    batch_clear();
    if (zone_target)
      batch_add(1'b1, ADDR_ZONE + 13'(4 * spare_zone), 32'(draw_host(1 << 24)));
    else
      batch_add(write, ADDR_CAL + 13'(4 * element), cal_now[element]);
    fork
      batch_run(1'b0);
      begin
        wait (host_waiting);
        repeat (offset) @(posedge hclk);
        #(delay);
        if (host_waiting)
          pulses_inside++;
        hresetn = 1'b0;
        @(posedge hclk);
        hresetn <= #DRIVE_DELAY 1'b1;
      end
    join
    batch_clear();
    if (spare_zone >= 0) begin
      marker = 24'(draw_host(1 << 24));
      address = ADDR_ZONE + 13'(4 * spare_zone);
      batch_add(1'b1, address, {8'hA5, marker});
      batch_add(1'b0, address, 32'd0);
    end else begin
      marker = 24'd0;
      address = ADDR_CAL + 13'(4 * element);
      batch_add(1'b0, address, 32'd0);
      batch_add(1'b0, address, 32'd0);
    end
    batch_run(1'b1);
    if (batch_response[0] != OKAY || batch_response[1] != OKAY) begin
      fail($sformatf("accesses after an hresetn pulse: responses %0d and %0d, expected OKAY",
                     batch_response[0], batch_response[1]));
    end else if (spare_zone >= 0) begin
      zones_now[spare_zone] = marker;
      if (batch_read[1] !== {8'd0, marker})
        fail($sformatf("ZONE[%0d] written in the first cycle after hresetn reads 0x%08h, expected 0x%08h",
                       spare_zone, batch_read[1], marker));
    end else if (batch_read[1] !== cal_now[element]) begin
      fail($sformatf("CAL[%0d] reads 0x%08h after hresetn, expected 0x%08h", element, batch_read[1],
                     cal_now[element]));
    end
  endtask

  // Find a zone that no frame of the case uses, so that writing it leaves every beam alone
  function automatic int find_spare_zone();
    bit used [0:127];
    int index;
    int zone;
    foreach (used[zone])
      used[zone] = 1'b0;
    for (index = 0; index < case_samples; index++)
      if (sample_opens[index])
        used[map_zone(samples[index][30:24])] = 1'b1;
    for (zone = zone_count - 1; zone >= 0; zone--)
      if (!used[zone])
        return zone;
    return -1;
  endfunction

  task automatic run_hrst();
    int pulse;
    plan_stream(case_regular ? 12 : case_frames);
    initialize_block(1'b1);
    spare_zone = find_spare_zone();
    if (spare_zone < 0)
      fail("every zone is used by the case, so no write can follow an hresetn pulse harmlessly");
    progress($sformatf("accesses after each pulse write ZONE[%0d], which no frame uses", spare_zone));
    run_stream();
    wait (source_index >= 1500);
    progress("pulsing hresetn during calibration accesses");
    pulses_inside = 0;
    for (pulse = 0; pulse < 12; pulse++) begin
      pulse_during_access(pulse % 2 == 1, draw_host(1024), draw_host(8), 1'b0, 4.7);
      repeat (draw_host(600)) @(posedge clk);
    end
    progress($sformatf("%0d of 12 hresetn pulses cut an access", pulses_inside));
    if (pulses_inside == 0)
      fail("no hresetn pulse landed inside an access");

    // Cut zone writes within one clk period of their request, so that the clk side may see the request once
    if (spare_zone >= 0) begin
      progress("pulsing hresetn just after zone writes start");
      for (pulse = 0; pulse < 6; pulse++) begin
        repeat (10) @(posedge hclk);
        pulse_during_access(1'b1, 0, 1, 1'b1, 1.0 + 1.2 * pulse);
      end
    end

    // Hold hresetn low for several cycles and drive a write that the slave must ignore
    progress("holding hresetn low with a write on the bus");
    @(posedge hclk);
    #3.9;
    hresetn = 1'b0;
    @(posedge hclk);
    hsel   <= #DRIVE_DELAY 1'b1;
    htrans <= #DRIVE_DELAY TRANS_NONSEQ;
    haddr  <= #DRIVE_DELAY ADDR_BIN_BASE;
    hwrite <= #DRIVE_DELAY 1'b1;
    hsize  <= #DRIVE_DELAY 3'd2;
    @(posedge hclk);
    hsel   <= #DRIVE_DELAY 1'b0;
    htrans <= #DRIVE_DELAY TRANS_IDLE;
    hwdata <= #DRIVE_DELAY ~{16'd0, bin_base_now};
    repeat (4) @(posedge hclk);
    hresetn <= #DRIVE_DELAY 1'b1;

    // Read in the first cycle after hresetn, then check that registers and tables kept their contents
    progress("reading registers and tables back, the first in the first cycle after hresetn");
    batch_clear();
    batch_add(1'b0, ADDR_CTRL, 32'd0);
    batch_run(1'b1);
    if (batch_response[0] != OKAY || batch_read[0] !== 32'd1)
      fail($sformatf("CTRL read in the first cycle after hresetn: 0x%08h, response %0d, expected 0x00000001",
                     batch_read[0], batch_response[0]));
    expect_read(ADDR_BIN_BASE, {16'd0, bin_base_now}, "BIN_BASE");
    expect_read(ADDR_BIN_STEP, {16'd0, bin_step_now}, "BIN_STEP");
    expect_zones_kept();
    expect_cal_words(32);
    finish_stream(stream_frames);
    report_latency();
  endtask

  task automatic run_enable();
    logic [31:0] status;
    int          response;
    int          polls;
    int          stopped;
    bit          busy_seen;
    plan_stream(case_regular ? 6 : case_frames);
    if (stream_frames < 4) begin
      fail("the enable run needs at least four frames");
      return;
    end
    stopped = frame_start[2 % case_frames] + (2 / case_frames) * case_samples;
    initialize_block(1'b1);
    run_stream();

    // Clear CTRL.enable in the middle of frame 2
    wait (source_index >= stopped + 500);
    progress("clearing CTRL.enable in frame 2");
    expect_write(ADDR_CTRL, 32'd0);
    wait (source_index >= stopped + FRAME_SIZE);
    accept_forbidden <= 1'b1;

    // Poll STATUS.busy until it falls
    busy_seen = 1'b0;
    for (polls = 0; polls < 1000; polls++) begin
      host_read(ADDR_STATUS, status, response);
      if (response != OKAY)
        fail("STATUS read failed while disabled");
      if (status[0] === 1'b1) begin
        busy_seen = 1'b1;
      end else begin
        if (sink_index < 3 * FRAME_SIZE)
          fail($sformatf("STATUS.busy fell with %0d of frame 2's beams still to come", 3 * FRAME_SIZE - sink_index));
        break;
      end
    end
    if (!busy_seen)
      fail("STATUS.busy never read 1 while frame 2 was in the block");
    if (polls == 1000)
      fail("STATUS.busy stayed high after the last beam");
    progress($sformatf("STATUS.busy fell after %0d reads", polls));
    expect_read(ADDR_FRAME_COUNT, 32'd3, "FRAME_COUNT while disabled");
    expect_read(ADDR_LAST_EXP, {27'd0, beams[(3 * FRAME_SIZE - 1) % case_beams][36:32]}, "LAST_EXP while disabled");
    repeat (2000) @(posedge clk);
    if (source_index != stopped + FRAME_SIZE)
      fail($sformatf("%0d samples of frame 3 were taken while disabled", source_index - stopped - FRAME_SIZE));

    // Enable again
    progress("setting CTRL.enable again");
    accept_forbidden = 1'b0;
    expect_write(ADDR_CTRL, 32'd1);
    finish_stream(stream_frames);
    report_latency();
  endtask

  // Write every zone, then read every zone back, so that each entry is seen apart from the others
  task automatic check_zone_pass(input int pass);
    int          zone;
    logic [23:0] word [0:127];
    batch_clear();
    for (zone = 0; zone < zone_count; zone++) begin
      case (pass)
        0:       word[zone] = {8'(zone), ~8'(zone), 8'(zone * 37)};
        1:       word[zone] = (zone % 2 == 0) ? 24'hFF_FFFF : 24'h00_0000;
        default: word[zone] = (zone % 2 == 0) ? 24'h00_0000 : 24'hFF_FFFF;
      endcase
      batch_add(1'b1, ADDR_ZONE + 13'(4 * zone), {~8'd0, word[zone]});
    end
    for (zone = 0; zone < zone_count; zone++)
      batch_add(1'b0, ADDR_ZONE + 13'(4 * zone), 32'd0);
    batch_run(1'b0);
    for (zone = 0; zone < zone_count; zone++)
      if (batch_response[zone] != OKAY || batch_response[zone_count + zone] != OKAY
          || batch_read[zone_count + zone] !== {8'd0, word[zone]})
        fail($sformatf("zone pass %0d: ZONE[%0d] reads 0x%08h (responses %0d, %0d), expected 0x%08h", pass, zone,
                       batch_read[zone_count + zone], batch_response[zone], batch_response[zone_count + zone],
                       word[zone]));
  endtask

  task automatic run_registers();
    int          i;
    int          response;
    int          delivered_low;
    int          delivered_high;
    logic [31:0] data;

    // Reset values
    progress("reading reset values");
    wait_for_okay();
    host_read(ADDR_ZONE_COUNT, data, response);
    zone_count = int'(data);
    if (response != OKAY || zone_count < 32 || zone_count > 96)
      fail($sformatf("ZONE_COUNT reads %0d (response %0d), expected 32 to 96", zone_count, response));
    expect_reset_values(16'd0);

    // IDLE and BUSY transfers get a zero-wait OKAY and do nothing
    progress("checking IDLE and BUSY transfers");
    batch_clear();
    batch_add(1'b1, ADDR_CTRL, 32'd1, 3'd2, TRANS_IDLE);
    batch_add(1'b1, ADDR_BIN_BASE, 32'h0000_1234, 3'd2, TRANS_BUSY);
    batch_add(1'b0, ADDR_STATUS, 32'd0, 3'd2, TRANS_IDLE);
    batch_add(1'b1, ADDR_BIN_STEP, 32'h0000_4321, 3'd1, TRANS_IDLE);
    batch_run(1'b0);
    expect_read(ADDR_CTRL, 32'd0, "CTRL after IDLE transfers");
    expect_read(ADDR_BIN_BASE, 32'd0, "BIN_BASE after a BUSY transfer");
    expect_read(ADDR_BIN_STEP, 32'd0, "BIN_STEP after an IDLE transfer");

    // ERROR responses without effect
    progress("checking ERROR responses");
    expect_error(1'b0, 13'h01C, 3'd2, "unmapped");
    expect_error(1'b1, 13'h020, 3'd2, "unmapped");
    expect_error(1'b0, 13'h100, 3'd2, "unmapped");
    expect_error(1'b1, 13'h3FC, 3'd2, "unmapped");
    expect_error(1'b0, 13'hFFC, 3'd2, "unmapped");
    expect_error(1'b1, ADDR_ZONE + 13'(4 * zone_count), 3'd2, "zone at ZONE_COUNT,");
    expect_error(1'b0, ADDR_ZONE + 13'(4 * zone_count), 3'd2, "zone at ZONE_COUNT,");
    if (zone_count < 127)
      expect_error(1'b1, ADDR_ZONE + 13'(4 * 127), 3'd2, "zone beyond ZONE_COUNT,");
    expect_error(1'b1, ADDR_BIN_BASE, 3'd0, "byte");
    expect_error(1'b1, ADDR_BIN_BASE, 3'd1, "halfword");
    expect_error(1'b1, ADDR_BIN_BASE, 3'd3, "doubleword");
    expect_error(1'b0, ADDR_CTRL, 3'd0, "byte");
    expect_error(1'b1, ADDR_CTRL, 3'd1, "halfword");
    expect_error(1'b1, ADDR_BIN_BASE + 13'd1, 3'd2, "misaligned");
    expect_error(1'b1, ADDR_BIN_BASE + 13'd2, 3'd2, "misaligned");
    expect_error(1'b0, ADDR_BIN_STEP + 13'd3, 3'd2, "misaligned");
    expect_error(1'b1, ADDR_CTRL + 13'd2, 3'd2, "misaligned");
    expect_read(ADDR_BIN_BASE, 32'd0, "BIN_BASE after refused writes");
    expect_read(ADDR_CTRL, 32'd0, "CTRL after refused writes");
    expect_write(ADDR_CAL + 13'd20, 32'h1234_5678);
    expect_error(1'b1, ADDR_CAL + 13'd21, 3'd2, "misaligned");
    expect_error(1'b1, ADDR_CAL + 13'd20, 3'd1, "halfword");
    expect_read(ADDR_CAL + 13'd20, 32'h1234_5678, "CAL[5] after refused writes");

    // Unused bits and read-only registers
    progress("checking unused bits and read-only registers");
    batch_clear();
    batch_add(1'b1, ADDR_BIN_BASE, 32'hFFFF_FFFF);
    batch_add(1'b0, ADDR_BIN_BASE, 32'd0);
    batch_add(1'b1, ADDR_BIN_STEP, 32'hFFFF_FFFF);
    batch_add(1'b0, ADDR_BIN_STEP, 32'd0);
    batch_add(1'b1, ADDR_ZONE, 32'hFFFF_FFFF);
    batch_add(1'b0, ADDR_ZONE, 32'd0);
    batch_add(1'b1, ADDR_ZONE + 13'(4 * (zone_count - 1)), 32'h1234_5678);
    batch_add(1'b0, ADDR_ZONE + 13'(4 * (zone_count - 1)), 32'd0);
    batch_add(1'b1, ADDR_CAL + 13'd4092, 32'hA5A5_5A5A);
    batch_add(1'b0, ADDR_CAL + 13'd4092, 32'd0);
    batch_add(1'b1, ADDR_CTRL, 32'hFFFF_FFFE);
    batch_add(1'b0, ADDR_CTRL, 32'd0);
    batch_add(1'b1, ADDR_STATUS, 32'hFFFF_FFFF);
    batch_add(1'b0, ADDR_STATUS, 32'd0);
    batch_add(1'b1, ADDR_FRAME_COUNT, 32'd5);
    batch_add(1'b0, ADDR_FRAME_COUNT, 32'd0);
    batch_add(1'b1, ADDR_LAST_EXP, 32'd7);
    batch_add(1'b0, ADDR_LAST_EXP, 32'd0);
    batch_add(1'b1, ADDR_ZONE_COUNT, 32'd3);
    batch_add(1'b0, ADDR_ZONE_COUNT, 32'd0);
    batch_run(1'b0);
    for (i = 0; i < batch_length; i++)
      if (batch_response[i] != OKAY)
        fail($sformatf("access to 0x%04h: response %0d, expected OKAY", batch_address[i], batch_response[i]));
    if (batch_read[1] !== 32'h0000_FFFF)
      fail($sformatf("BIN_BASE reads 0x%08h after writing all ones", batch_read[1]));
    if (batch_read[3] !== 32'h0000_FFFF)
      fail($sformatf("BIN_STEP reads 0x%08h after writing all ones", batch_read[3]));
    if (batch_read[5] !== 32'h00FF_FFFF)
      fail($sformatf("ZONE[0] reads 0x%08h after writing all ones", batch_read[5]));
    if (batch_read[7] !== 32'h0034_5678)
      fail($sformatf("ZONE[%0d] reads 0x%08h, expected 0x00345678", zone_count - 1, batch_read[7]));
    if (batch_read[9] !== 32'hA5A5_5A5A)
      fail($sformatf("CAL[1023] reads 0x%08h, expected 0xA5A55A5A", batch_read[9]));
    if (batch_read[11] !== 32'd0)
      fail($sformatf("CTRL reads 0x%08h after writing 0xFFFFFFFE", batch_read[11]));
    if (batch_read[13] !== 32'd0)
      fail($sformatf("STATUS reads 0x%08h after writing all ones", batch_read[13]));
    if (batch_read[15] !== 32'd0)
      fail($sformatf("FRAME_COUNT reads 0x%08h after a write", batch_read[15]));
    if (batch_read[17] !== 32'd0)
      fail($sformatf("LAST_EXP reads 0x%08h after a write", batch_read[17]));
    if (batch_read[19] !== 32'(zone_count))
      fail($sformatf("ZONE_COUNT reads 0x%08h after a write", batch_read[19]));

    // Zone table with distinct words, then alternate entries all ones
    progress("checking that every zone entry is written and read apart from the others");
    check_zone_pass(0);
    check_zone_pass(1);
    check_zone_pass(2);

    // Frames and counters
    plan_stream(case_regular ? 3 : case_frames);
    initialize_block(1'b1);
    run_stream();
    progress("reading FRAME_COUNT during traffic");
    while (sink_index < stream_beams - FRAME_SIZE / 2) begin
      delivered_low = sink_index / FRAME_SIZE;
      host_read(ADDR_FRAME_COUNT, data, response);
      delivered_high = sink_index / FRAME_SIZE;
      if (response != OKAY || int'(data) < delivered_low || int'(data) > delivered_high)
        fail($sformatf("FRAME_COUNT reads %0d (response %0d) with %0d to %0d frames delivered", data, response,
                       delivered_low, delivered_high));
    end
    finish_stream(stream_frames);
    report_latency();
  endtask

  // Run processes, one each so that no generated function grows too large

  function automatic bit known_run(input string name);
    case (name)
      "workload", "bubbles", "backpressure", "gaps", "malformed", "calzone", "levels", "rst", "hrst",
      "enable", "registers":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "bubbles") begin
      run_bubbles();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "gaps") begin
      run_gaps();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "malformed") begin
      run_malformed();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "calzone") begin
      run_calzone();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "levels") begin
      run_levels();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "rst") begin
      run_rst();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "hrst") begin
      run_hrst();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "enable") begin
      run_enable();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1'b1;
    end
  end

  // Main sequence

  initial begin : main
    real limit_us;
    $timeformat(-9, 1, " ns", 12);

    // Defaults for every variable the runs share
    error_count = 0;
    run_go = 1'b0;
    run_done = 1'b0;
    judge_clk = 1'b0;
    judge_hclk = 1'b0;
    cycle = 0;
    stream_generation = 0;
    source_generation = 0;
    sink_generation = 0;
    source_on = 1'b0;
    source_limit = 0;
    source_offered = 1'b0;
    stray_on = 1'b0;
    stray_taken = 0;
    stray_refused = 0;
    stray_edge = -1;
    stray_taken_edge = -1;
    clk_edge_time = 0.0;
    clk_edge_period = 0.0;
    clk_edge_number = 0;
    zone_flip = 0;
    source_index = 0;
    source_idle = 0;
    sink_index = 0;
    sink_stall = 0;
    stream_length = 0;
    stream_frames = 0;
    stream_beams = 0;
    bubble_percent = 0;
    frame_exponent = 5'd0;
    reset_epoch = 0;
    opened_epoch = -1;
    rst_n_falls = 0;
    rst_n_falls_seen = 0;
    rst_n_low_before = 1'b0;
    hresetn_low_before = 1'b0;
    accept_forbidden = 1'b1;
    stalled_before = 1'b0;
    held_outputs = '0;
    watch_input_block = 1'b0;
    input_block_seen = 1'b0;
    host_waiting = 1'b0;
    batch_length = 0;
    zone_count = 0;
    spare_zone = -1;
    bin_base_now = 16'd0;
    bin_step_now = 16'd0;
    foreach (zones_now[i])
      zones_now[i] = 24'd0;

    // Quiet inputs
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    smp_valid = 1'b0;
    smp_i = 12'd0;
    smp_q = 12'd0;
    smp_first = 1'b0;
    smp_bin = 8'd0;
    smp_zone = 7'd0;
    beam_ready = 1'b0;
    hsel = 1'b0;
    haddr = 13'd0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = BURST_SINGLE;
    hprot = 4'd0;
    hmastlock = 1'b0;
    hwdata = 32'd0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    source_random = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    sink_random = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0002_9A3B);
    host_random = 32'h2545_F491 ^ (32'(seed) * 32'h0004_1C6F);
    case (test_name)
      "calzone":  case_name = "calzone";
      "levels":   case_name = "levels";
      "malformed": case_name = "malformed";
      "gaps":     case_name = "gaps";
      "enable":   case_name = "point";
      "registers": case_name = "isolated";
      default:    case_name = "workload";
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("[%t] %s: %s revision, seed %0d, case %s, clk period %0.4f ns", $realtime, test_name, REVISION, seed,
             case_name, clk_period_ns);

    // Watchdog
    limit_us = 3000.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us, %0d samples taken, %0d beams delivered",
                       limit_us, source_index, sink_index));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    load_case();
    reset_both();

    // Start the selected run and wait for it
    if (!known_run(test_name))
      fail({"unknown test ", test_name});
    else begin
      run_go = 1'b1;
      wait (run_done);
    end

    repeat (10) @(posedge clk);
    progress($sformatf("%0d cycles, %0d errors", cycle, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
