// Feldspar-BF low-power testbench

`timescale 1ns/1ps

module lp_tb;

  // Sizes and limits
  localparam int FRAME_SIZE    = 1024;
  localparam int MAX_SAMPLES   = 16384;
  localparam int MAX_BEAMS     = 16384;
  localparam int MAX_SLOTS     = 512;
  localparam int MAX_BATCH     = 1100;
  localparam int MAX_ERRORS    = 40;
  localparam int LATENCY_LIMIT = 1200;
  localparam int ACCESS_LIMIT  = 100;
  localparam int GATE_LOG      = 8192;
  localparam real HCLK_PERIOD  = 20.0;
  localparam real DRIVE_DELAY  = 1.0;

  // Revision; sign-off names it by LP_REVISION_base or LP_REVISION_final, the make files by the design's macros
`ifdef LP_REVISION_final
`ifndef FELDSPAR_FINAL
`define FELDSPAR_FINAL
`endif
`endif
`ifdef FELDSPAR_FINAL
  localparam string REVISION = "final";
  localparam string REVISION_FOLDER = "final/";
`else
  localparam string REVISION = "base";
  localparam string REVISION_FOLDER = "";
`endif

  // Gated clock that the probe watches
`ifndef LP_GATED_CLOCK
`define LP_GATED_CLOCK dut.datapath_clk
`endif

  // Register map
  localparam logic [12:0] ADDR_CTRL        = 13'h000;
  localparam logic [12:0] ADDR_STATUS      = 13'h004;
  localparam logic [12:0] ADDR_FRAME_COUNT = 13'h008;
  localparam logic [12:0] ADDR_LAST_EXP    = 13'h00C;
  localparam logic [12:0] ADDR_BIN_BASE    = 13'h010;
  localparam logic [12:0] ADDR_BIN_STEP    = 13'h014;
  localparam logic [12:0] ADDR_ZONE_COUNT  = 13'h018;
  localparam logic [12:0] ADDR_ZONE        = 13'h400;
  localparam logic [12:0] ADDR_CAL         = 13'h1000;
  localparam logic [31:0] STATUS_BUSY      = 32'h1;
  localparam logic [31:0] STATUS_ERROR     = 32'h2;
  localparam logic [31:0] STATUS_SATURATED = 32'h4;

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

  // beam_ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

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
  int     seed;
  int     error_count;
  bit     judge_clk;
  real    clk_period_ns;
  longint cycle;
  realtime clk_edge_time;
  longint  clk_edge_number;
  realtime hclk_align_at;
  int     expected_latency;
  int     sweep_last;

  // Case vectors
  string       case_name;
  logic [35:0] info    [0:4];
  logic [35:0] setup0  [0:1];
  logic [35:0] setup1  [0:1];
  logic [35:0] zones0  [0:31];
  logic [35:0] zones1  [0:31];
  logic [35:0] cal0    [0:1023];
  logic [35:0] cal1    [0:1023];
  logic [43:0] samples [0:MAX_SAMPLES-1];
  logic [43:0] beams   [0:MAX_BEAMS-1];
  int          case_frames;
  int          set1_frame;
  bit          case_has_set1;

  // Contents the block should hold
  logic [31:0] cal_now [0:1023];
  logic [23:0] zones_now [0:31];
  logic [15:0] bin_base_now;
  logic [15:0] bin_step_now;
  bit          enable_now;
  bit          saturation_now;
  int          frames_done;
  int          zone_count;

  // Slots: one frame of the case each, offered in order
  int     slot_count;
  int     slot_frame          [0:MAX_SLOTS-1];
  longint slot_offer          [0:MAX_SLOTS-1];
  longint slot_first_transfer [0:MAX_SLOTS-1];
  longint slot_last_transfer  [0:MAX_SLOTS-1];
  longint slot_first_offered  [0:MAX_SLOTS-1];
  longint slot_first_beam     [0:MAX_SLOTS-1];
  longint slot_last_beam      [0:MAX_SLOTS-1];
  bit     slot_held           [0:MAX_SLOTS-1];

  // Source and sink state
  int          source_slot;
  int          source_position;
  logic [31:0] source_random;
  int          sink_index;
  int          sink_stall;
  int          ready_mode;
  int          ready_low_percent;
  int          stall_at [int];
  logic [31:0] sink_random;
  logic [4:0]  frame_exponent;
  longint      last_sample_edge;
  longint      last_beam_edge;

  // Port rules
  bit          accept_forbidden;
  bit          beams_forbidden;
  bit          stalled_before;
  logic [38:0] held_outputs;
  bit          rst_n_low_before;
  bit          judge_hclk;
  bit          hresetn_low_before;

  // Host bus master
  logic        slave_data_phase;
  logic [31:0] host_random;
  bit          host_waiting;
  bit          host_now;
  bit          host_deselect;
  int          host_request;
  int          host_served;
  int          host_waits;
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
  int          batch_waits    [0:MAX_BATCH-1];
  longint      batch_okay_edge;

  // Reporting

  function automatic void progress(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("[%t] %s: ERROR %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    progress($sformatf("%0d clk cycles, %0d errors", cycle, error_count));
    if (error_count == 0) begin
      $display("LP PASS %s", test_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("LP FAIL %s", test_name);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
  endtask

  // Stop a run that keeps failing
  always @(error_count)
    if (error_count >= MAX_ERRORS) begin
      progress($sformatf("stopping after %0d errors", error_count));
      $display("LP FAIL %s", test_name);
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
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
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.1806;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start hclk off the clk grid so that the two clocks drift; a low phase stretches to hclk_align_at when asked
  initial begin
    hclk = 1'b0;
    #3.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      if (hclk_align_at >= $realtime + HCLK_PERIOD / 2.0) begin
        #(hclk_align_at - $realtime);
        hclk_align_at = 0.0;
      end else begin
        #(HCLK_PERIOD / 2.0);
      end
    end
  end

  // Every process on a rising clk edge sees the edge's own number in cycle
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    clk_edge_number = cycle;
  end

  // Stretch one hclk cycle so that a rising hclk edge falls a fraction of a period after clk edge number, then
  // return just past that edge; the edge must be at least an hclk period away
  task automatic align_hclk(input longint edge_number, input real fraction);
    realtime target;
    @(posedge hclk);
    target = clk_edge_time + (real'(edge_number - clk_edge_number) + fraction) * clk_period_ns;
    if (target < $realtime + HCLK_PERIOD)
      fail($sformatf("clk edge %0d is too close for an aligned hclk edge", edge_number));
    hclk_align_at = target;
    @(posedge hclk);
    if ($test$plusargs("debug_sweep"))
      progress($sformatf("hclk edge placed %0.3f ns after clk edge %0d (asked %0d + %0.2f)", $realtime - clk_edge_time,
                         clk_edge_number, edge_number, fraction));
  endtask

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
    $display("LP FAIL %s", test_name);
    $display("BENCH FAIL");
    $fatal(1, "case files");
  endtask

  task automatic load_case(input string root, input string name);
    string path;
    bit    incomplete;
    int    samples_count;
    int    beams_count;

    case_name = name;
    path = {root, "/", REVISION_FOLDER, name, "/"};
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

    samples_count = int'(info[0][31:0]);
    beams_count = int'(info[1][31:0]);
    case_has_set1 = (info[3][31:0] != 32'hFFFF_FFFF);
    set1_frame = case_has_set1 ? int'(info[3][31:0]) : -1;
    case_frames = int'(info[4][31:0]);
    if (case_frames <= 0 || samples_count != case_frames * FRAME_SIZE || beams_count != samples_count
        || samples_count > MAX_SAMPLES || info[2][0] !== 1'b0)
      stop_on_case($sformatf("%s is not a case of whole frames: %0d samples, %0d beams, %0d frames", path,
                             samples_count, beams_count, case_frames));

    // Sample and beam streams
    samples[samples_count - 1] = SAMPLE_UNSET;
    beams[beams_count - 1] = SAMPLE_UNSET;
    $readmemh({path, "samples.hex"}, samples, 0, samples_count - 1);
    $readmemh({path, "beams.hex"}, beams, 0, beams_count - 1);
    if (samples[samples_count - 1][43:40] !== 4'd0 || beams[beams_count - 1][43:37] !== 7'd0)
      stop_on_case({"samples.hex or beams.hex missing or short in ", path});
    for (int frame = 0; frame < case_frames; frame++)
      for (int element = 0; element < FRAME_SIZE; element++)
        if (samples[frame * FRAME_SIZE + element][39] !== (element == 0))
          stop_on_case($sformatf("frame %0d of %s does not hold exactly one first sample at element 0", frame, path));

    // Configuration set 1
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
      if (incomplete || set1_frame >= case_frames)
        stop_on_case({"configuration set 1 missing or out of range in ", path});
    end
    progress($sformatf("%0d frames, set 1 from frame %0d", case_frames, set1_frame));
  endtask

  // Saturation of the revision's calibration product for one sample
  function automatic bit saturates(input logic [23:0] sample, input logic [31:0] word);
    longint x_i;
    longint x_q;
    longint g_r;
    longint g_q;
    longint sum [2];
    longint rounded;
    bit     flag;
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
    flag = 1'b0;
    for (int k = 0; k < 2; k++) begin
      rounded = (sum[k] + 512) >>> 10;
      flag |= (rounded > 32767 || rounded < -32768);
    end
    return flag;
  endfunction

  // Slots

  // Queue a frame of the case; its first sample is offered from edge offer on
  function automatic int queue_frame(input int frame, input longint offer);
    int slot;
    slot = slot_count;
    if (slot >= MAX_SLOTS) begin
      fail("too many slots");
      return slot - 1;
    end
    slot_frame[slot] = frame;
    slot_offer[slot] = offer;
    slot_first_transfer[slot] = -1;
    slot_last_transfer[slot] = -1;
    slot_first_offered[slot] = -1;
    slot_first_beam[slot] = -1;
    slot_last_beam[slot] = -1;
    slot_held[slot] = 1'b0;
    slot_count = slot + 1;
    return slot;
  endfunction

  // Drop every slot that has not been fully offered, after rst_n has discarded the frames in flight
  task automatic abandon_slots();
    @(posedge clk);
    #(DRIVE_DELAY);
    if (source_position != 0)
      source_slot = source_slot + 1;
    source_position = 0;
    slot_count = source_slot;
    sink_index = slot_count * FRAME_SIZE;
    sink_stall = 0;
    smp_valid = 1'b0;
  endtask

  task automatic wait_slot_taken(input int slot);
    wait (source_slot > slot);
  endtask

  task automatic wait_slot_delivered(input int slot);
    wait (sink_index >= (slot + 1) * FRAME_SIZE);
  endtask

  // Check first-beam latency and a beam in every cycle, for a slot delivered with beam_ready high
  task automatic check_slot_timing(input int slot, input bit exact);
    longint latency;
    latency = slot_first_beam[slot] - slot_first_transfer[slot];
    if (slot_first_transfer[slot] < 0 || slot_first_beam[slot] < 0) begin
      fail($sformatf("slot %0d: no first transfer or first beam recorded", slot));
      return;
    end
    if (latency > LATENCY_LIMIT)
      fail($sformatf("slot %0d: first beam %0d cycles after the first sample, limit %0d", slot, latency,
                     LATENCY_LIMIT));
    if (exact && expected_latency > 0 && latency != longint'(expected_latency))
      fail($sformatf("slot %0d: first beam %0d cycles after the first sample, expected %0d", slot, latency,
                     expected_latency));
    if (exact && slot_last_transfer[slot] - slot_first_transfer[slot] == FRAME_SIZE - 1
        && slot_last_beam[slot] - slot_first_beam[slot] != FRAME_SIZE - 1)
      fail($sformatf("slot %0d: beams 0 to 1023 took %0d cycles with beam_ready high, expected 1023", slot,
                     slot_last_beam[slot] - slot_first_beam[slot]));
  endtask

  // Sample source

  always @(posedge clk) begin : source
    int          slot;
    int          position;
    int          element;
    logic [43:0] word;
    slot = source_slot;
    position = source_position;
    if (judge_clk && accept_forbidden && position == 0 && smp_ready !== 1'b0)
      fail($sformatf("smp_ready is %b while CTRL.enable is 0 and no frame is open", smp_ready));
    if (smp_valid && smp_ready === 1'b1) begin
      if (slot >= slot_count) begin
        fail("a sample was transferred that the source did not offer");
      end else begin
        element = slot_frame[slot] * FRAME_SIZE + position;
        if (position == 0)
          slot_first_transfer[slot] = cycle;
        if (position == FRAME_SIZE - 1)
          slot_last_transfer[slot] = cycle;
        saturation_now |= saturates(samples[element][23:0], cal_now[position]);
        last_sample_edge = cycle;
        position = position + 1;
        if (position == FRAME_SIZE) begin
          slot = slot + 1;
          position = 0;
        end
      end
    end
    if (rst_n && slot < slot_count && cycle + 1 >= slot_offer[slot]) begin
      word = samples[slot_frame[slot] * FRAME_SIZE + position];
      if (position == 0 && slot_first_offered[slot] < 0)
        slot_first_offered[slot] = cycle + 1;
      smp_valid <= 1'b1;
      smp_i     <= word[11:0];
      smp_q     <= word[23:12];
      smp_zone  <= word[30:24];
      smp_bin   <= word[38:31];
      smp_first <= word[39];
    end else begin
      source_random = xorshift(source_random);
      smp_valid <= 1'b0;
      smp_i     <= source_random[11:0];
      smp_q     <= source_random[23:12];
      smp_zone  <= source_random[30:24];
      smp_bin   <= source_random[31:24];
      smp_first <= source_random[3];
    end
    source_slot <= slot;
    source_position <= position;
  end

  // Beam sink and checker

  function automatic void check_beam(input int index);
    logic [36:0] expected;
    logic [36:0] seen;
    int          slot;
    int          position;
    slot = index / FRAME_SIZE;
    position = index % FRAME_SIZE;
    if (index >= slot_count * FRAME_SIZE) begin
      fail($sformatf("beam transferred beyond the %0d frames offered", slot_count));
      return;
    end
    expected = beams[slot_frame[slot] * FRAME_SIZE + position][36:0];
    seen = {beam_exp, beam_q, beam_i};
    if (seen !== expected)
      fail($sformatf("slot %0d (frame %0d) beam %0d: i %0d q %0d exp %0d, expected i %0d q %0d exp %0d", slot,
                     slot_frame[slot], position, $signed(beam_i), $signed(beam_q), beam_exp,
                     $signed(expected[15:0]), $signed(expected[31:16]), expected[36:32]));
    if (beam_first !== (position == 0))
      fail($sformatf("slot %0d beam %0d: beam_first is %b", slot, position, beam_first));
    if (beam_last !== (position == FRAME_SIZE - 1))
      fail($sformatf("slot %0d beam %0d: beam_last is %b", slot, position, beam_last));
    if (position == 0)
      frame_exponent = beam_exp;
    else if (beam_exp !== frame_exponent)
      fail($sformatf("slot %0d beam %0d: beam_exp changed from %0d to %0d within the frame", slot, position,
                     frame_exponent, beam_exp));
    if (position == FRAME_SIZE - 1) begin
      slot_last_beam[slot] = cycle;
      frames_done++;
    end
  endfunction

  always @(posedge clk) begin : sink
    int   index;
    int   stall;
    int   slot;
    logic next_ready;
    index = sink_index;
    stall = sink_stall;
    if (judge_clk && rst_n) begin
      if (beam_valid === 1'b1 && beams_forbidden)
        fail("beam_valid is high before a frame accepted after rst_n could have been processed");
      if (beam_valid === 1'b1 && index % FRAME_SIZE == 0 && index < slot_count * FRAME_SIZE) begin
        slot = index / FRAME_SIZE;
        if (slot_first_beam[slot] < 0)
          slot_first_beam[slot] = cycle;
      end
      if (beam_valid === 1'b1 && beam_ready) begin
        check_beam(index);
        last_beam_edge = cycle;
        index = index + 1;
        stall = stall_at.exists(index) ? stall_at[index] : 0;
      end else if (beam_valid !== 1'b0 && beam_valid !== 1'b1) begin
        fail("beam_valid is unknown");
      end else if (!beam_ready && stall > 0) begin
        stall = stall - 1;
      end
    end
    if (stall > 0) begin
      next_ready = 1'b0;
    end else begin
      case (ready_mode)
        READY_LOW:
          next_ready = 1'b0;
        READY_RANDOM: begin
          sink_random = xorshift(sink_random);
          next_ready = (sink_random % 100) >= 32'(ready_low_percent);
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

  always @(posedge clk) begin : clk_port_rules
    if (judge_clk) begin
      if (!rst_n && rst_n_low_before) begin
        if (smp_ready !== 1'b0)
          fail("smp_ready is high while rst_n is low");
        if (beam_valid !== 1'b0)
          fail("beam_valid is high while rst_n is low");
      end
      if (rst_n && !rst_n_low_before && stalled_before) begin
        if (beam_valid !== 1'b1)
          fail("beam_valid fell without a transfer");
        else if ({beam_i, beam_q, beam_exp, beam_first, beam_last} !== held_outputs)
          fail("beam outputs changed while beam_valid was high and beam_ready low");
      end
      if (rst_n && smp_ready !== 1'b0 && smp_ready !== 1'b1)
        fail("smp_ready is unknown");
    end
    rst_n_low_before <= !rst_n;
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

  // Gate probe: the datapath clock is high in the first half of a cycle whose opening edge the gate passed

  bit gate_open [0:GATE_LOG-1];
  bit gate_probed;
  int gate_shut_beam_edges;

`ifdef LP_PROBE
  always @(posedge clk) begin : gate_probe
    longint edge_number;
    logic   beam_waiting;
    edge_number = cycle;
    beam_waiting = beam_valid;
    #(clk_period_ns / 4.0);
    gate_open[edge_number % GATE_LOG] = (`LP_GATED_CLOCK === 1'b1);
    gate_probed = 1'b1;
    if (judge_clk && rst_n && beam_waiting === 1'b1 && `LP_GATED_CLOCK !== 1'b1) begin
      gate_shut_beam_edges++;
      if (gate_shut_beam_edges <= 3)
        fail($sformatf("probe: the idle gate is shut on edge %0d with a beam waiting", edge_number));
    end
  end

  // Faults of the gate itself, to see the checks fail: late_wake holds the gated clock low on the edge after a
  // sample transfer that met the gate shut, and stall_edge on the edge that takes a beam after a stall
  string fault_name;
  initial
    if (!$value$plusargs("fault=%s", fault_name))
      fault_name = "";

  always @(negedge clk) begin : gate_fault
    bit suppress;
    suppress = 1'b0;
    if (fault_name == "late_wake" && last_sample_edge == clk_edge_number && !gate_open[clk_edge_number % GATE_LOG])
      suppress = 1'b1;
    if (fault_name == "stall_edge" && stalled_before && beam_valid === 1'b1 && beam_ready === 1'b1)
      suppress = 1'b1;
    if (suppress) begin
      force `LP_GATED_CLOCK = 1'b0;
      @(negedge clk);
      release `LP_GATED_CLOCK;
    end
  end
`endif

  // Edges on which the gate was shut just before edge e, counted back from e - 1; -1 without the probe
  function automatic int shut_before(input longint e);
    int count;
    if (!gate_probed || cycle - e >= GATE_LOG - 64)
      return -1;
    count = 0;
    while (count < 64 && !gate_open[(e - 1 - count) % GATE_LOG])
      count++;
    return count;
  endfunction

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

  task automatic unpack_batch();
    if (batch_length > MAX_BATCH)
      batch_length = MAX_BATCH;
    for (int i = 0; i < batch_length; i++) begin
      {batch_write[i], batch_address[i], batch_size[i], batch_trans[i], batch_burst[i], batch_data[i]}
        = batch_request[i];
      batch_read[i] = 32'd0;
      batch_response[i] = LOST;
      batch_waits[i] = 0;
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

  // Leave the bus idle, sometimes with the slave selected for an IDLE transfer unless deselect is asked for
  task automatic drive_idle();
    hsel      <= #DRIVE_DELAY !host_deselect && (draw_host(4) == 0);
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
    for (int i = 0; i < batch_length; i++) begin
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
          fail($sformatf("no response within %0d hclk cycles to the access at 0x%04h", ACCESS_LIMIT,
                         batch_address[i]));
          batch_response[i] = STUCK;
          host_abort();
          return;
        end
      end
      host_waiting = 1'b0;
      batch_read[i] = hrdata;
      batch_waits[i] = waits;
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
      if (!batch_write[i] && batch_response[i] == OKAY && $isunknown(hrdata))
        fail($sformatf("hrdata is unknown in the read of 0x%04h", batch_address[i]));
    end
  endtask

  // Hand the batch to the bus master process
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

  // Setting CTRL.enable; samples may be taken from the write's address phase on
  task automatic set_enable(input bit value);
    if (value)
      accept_forbidden = 1'b0;
    expect_write(ADDR_CTRL, {31'd0, value});
    enable_now = value;
    if (!value)
      accept_forbidden = 1'b1;
  endtask

  // The same, with the address phase sampled on the second hclk edge after one placed mid-cycle after clk edge
  // number
  task automatic set_enable_placed(input bit value, input longint edge_number, input real fraction);
    if (value)
      accept_forbidden = 1'b0;
    align_hclk(edge_number, fraction);
    batch_clear();
    batch_add(1'b1, ADDR_CTRL, {31'd0, value});
    batch_run(1'b1);
    if (batch_response[0] != OKAY)
      fail($sformatf("placed write of %0d to CTRL: response %0d, expected OKAY", value, batch_response[0]));
    enable_now = value;
    if (!value)
      accept_forbidden = 1'b1;
  endtask

  function automatic logic [31:0] status_now(input bit busy);
    return {29'd0, saturation_now, 1'b0, busy};
  endfunction

  // Registers and tables

  task automatic write_configuration(input bit second, input bit write_zones);
    logic [31:0] word;
    batch_clear();
    for (int i = 0; i < 1024; i++) begin
      word = second ? cal1[i][31:0] : cal0[i][31:0];
      batch_add(1'b1, ADDR_CAL + 13'(4 * i), word, (i % 256 == 0) ? TRANS_NONSEQ : TRANS_SEQ, BURST_INCR);
      cal_now[i] = word;
    end
    if (write_zones)
      for (int i = 0; i < 32; i++) begin
        word = second ? zones1[i][31:0] : zones0[i][31:0];
        batch_add(1'b1, ADDR_ZONE + 13'(4 * i), word);
        zones_now[i] = word[23:0];
      end
    batch_add(1'b1, ADDR_BIN_BASE, second ? setup1[0][31:0] : setup0[0][31:0]);
    batch_add(1'b1, ADDR_BIN_STEP, second ? setup1[1][31:0] : setup0[1][31:0]);
    batch_add(1'b0, ADDR_ZONE_COUNT, 32'd0);
    batch_run(1'b0);
    for (int i = 0; i < batch_length; i++)
      if (batch_response[i] != OKAY)
        fail($sformatf("configuration access to 0x%04h: response %0d", batch_address[i], batch_response[i]));
    zone_count = int'(batch_read[batch_length - 1]);
    if (zone_count < 32 || zone_count > 96)
      fail($sformatf("ZONE_COUNT reads %0d, outside 32 to 96", zone_count));
    bin_base_now = second ? setup1[0][15:0] : setup0[0][15:0];
    bin_step_now = second ? setup1[1][15:0] : setup0[1][15:0];
  endtask

  task automatic expect_zones_kept();
    batch_clear();
    for (int zone = 0; zone < 32; zone++)
      batch_add(1'b0, ADDR_ZONE + 13'(4 * zone), 32'd0);
    batch_run(1'b0);
    for (int zone = 0; zone < 32; zone++)
      if (batch_response[zone] != OKAY || batch_read[zone] !== {8'd0, zones_now[zone]})
        fail($sformatf("ZONE[%0d] reads 0x%08h (response %0d), expected 0x%08h", zone, batch_read[zone],
                       batch_response[zone], zones_now[zone]));
  endtask

  task automatic expect_cal_kept(input int first, input int count);
    batch_clear();
    for (int i = 0; i < count; i++)
      batch_add(1'b0, ADDR_CAL + 13'(4 * ((first + i) % 1024)), 32'd0);
    batch_run(1'b0);
    for (int i = 0; i < count; i++)
      if (batch_response[i] != OKAY || batch_read[i] !== cal_now[(first + i) % 1024])
        fail($sformatf("CAL[%0d] reads 0x%08h (response %0d), expected 0x%08h", (first + i) % 1024, batch_read[i],
                       batch_response[i], cal_now[(first + i) % 1024]));
  endtask

  task automatic expect_registers(input string when);
    expect_read(ADDR_CTRL, {31'd0, enable_now}, {"CTRL ", when});
    expect_read(ADDR_BIN_BASE, {16'd0, bin_base_now}, {"BIN_BASE ", when});
    expect_read(ADDR_BIN_STEP, {16'd0, bin_step_now}, {"BIN_STEP ", when});
    expect_read(ADDR_FRAME_COUNT, 32'(frames_done), {"FRAME_COUNT ", when});
  endtask

  // Both resets, then the tables of set 0
  task automatic reset_and_configure();
    rst_n = 1'b0;
    hresetn = 1'b0;
    accept_forbidden = 1'b1;
    repeat (4) @(posedge hclk);
    judge_clk = 1'b1;
    judge_hclk = 1'b1;
    hresetn <= #DRIVE_DELAY 1'b1;
    repeat (2) @(posedge hclk);
    #3.1;
    rst_n = 1'b1;
    wait_for_okay();
    progress("writing the calibration table, zones, BIN_BASE and BIN_STEP");
    write_configuration(1'b0, 1'b1);
  endtask

  // Wait until the block has drained after the last slot and read STATUS and the counters
  task automatic settle(input string when, input int extra = 200);
    wait (sink_index >= slot_count * FRAME_SIZE);
    repeat (extra) @(posedge clk);
    expect_read(ADDR_STATUS, status_now(1'b0), {"STATUS ", when});
    expect_read(ADDR_FRAME_COUNT, 32'(frames_done), {"FRAME_COUNT ", when});
    if (frames_done > 0)
      expect_read(ADDR_LAST_EXP, {27'd0, frame_exponent}, {"LAST_EXP ", when});
  endtask

`include "lp_tests.svh"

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
    clk_edge_time = 0.0;
    clk_edge_number = 0;
    hclk_align_at = 0.0;
    slot_count = 0;
    source_slot = 0;
    source_position = 0;
    sink_index = 0;
    sink_stall = 0;
    ready_mode = READY_HIGH;
    ready_low_percent = 0;
    frame_exponent = 5'd0;
    last_sample_edge = -1;
    last_beam_edge = -1;
    accept_forbidden = 1'b1;
    beams_forbidden = 1'b0;
    stalled_before = 1'b0;
    held_outputs = '0;
    rst_n_low_before = 1'b0;
    hresetn_low_before = 1'b0;
    host_waiting = 1'b0;
    host_deselect = 1'b0;
    batch_length = 0;
    batch_okay_edge = -1;
    enable_now = 1'b0;
    saturation_now = 1'b0;
    frames_done = 0;
    zone_count = 0;
    bin_base_now = 16'd0;
    bin_step_now = 16'd0;
    gate_probed = 1'b0;
    gate_shut_beam_edges = 0;
    foreach (gate_open[i])
      gate_open[i] = 1'b1;
    foreach (zones_now[i])
      zones_now[i] = 24'd0;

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
      test_name = "shut_frame";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("latency=%d", expected_latency))
      expected_latency = 1126;
    if (!$value$plusargs("sweep=%d", sweep_last))
      sweep_last = 60;
    source_random = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    sink_random = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0002_9A3B);
    host_random = 32'h2545_F491 ^ (32'(seed) * 32'h0004_1C6F);
`ifdef LP_PROBE
    progress($sformatf("%s revision, seed %0d, clk period %0.4f ns, gate probe on", REVISION, seed, clk_period_ns));
`else
    progress($sformatf("%s revision, seed %0d, clk period %0.4f ns, ports only", REVISION, seed, clk_period_ns));
`endif

    // Watchdog
    limit_us = 20000.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us, slot %0d, %0d beams", limit_us, source_slot,
                       sink_index));
        $display("LP FAIL %s", test_name);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    join_none

    if (!known_test(test_name)) begin
      fail({"unknown test ", test_name});
    end else begin
      run_go = 1'b1;
      wait (run_done);
    end
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule
