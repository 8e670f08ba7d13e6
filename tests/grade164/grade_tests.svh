// Tests of the grade testbench, included by grade_tb.sv

  // Latency and throughput

  // First beam of a frame: the grade's figure plus every gap inside the frame
  function automatic void check_first_beam(input int frame);
    longint first_edge;
    longint last_edge;
    longint latency;
    longint inner_gaps;
    first_edge = transfer_edge[frame_first_in[frame]];
    last_edge = transfer_edge[frame_last_in[frame]];
    inner_gaps = last_edge - first_edge - (FRAME_SIZE - 1);
    latency = first_offer_edge[frame] - first_edge;
    progress($sformatf("frame %0d (%s): first beam %0d cycles after its first sample, %0d cycles of gaps inside",
                       frame, frame_label[frame], latency, inner_gaps));
    if (latency != first_beam_latency + inner_gaps)
      fail($sformatf("frame %0d (%s): first beam after %0d cycles, expected %0d + %0d", frame, frame_label[frame],
                     latency, first_beam_latency, inner_gaps));
    if (inner_gaps == 0 && latency > LATENCY_LIMIT)
      fail($sformatf("frame %0d: first beam after %0d cycles, beyond the limit of %0d", frame, latency,
                     LATENCY_LIMIT));
  endfunction

  task automatic run_latency();
    int first_frame;
    int frame;
    int count;
    longint worst;
    int element;

    // Back-to-back frames
    load_case({cases_root, "/", CASE_SUBFOLDER, "workload"});
    if (!case_is_regular())
      fail("the workload case is not a run of whole frames");
    program_table("workload");
    reset_blocked();
    first_frame = expected_beams / FRAME_SIZE;
    for (int f = 0; f < case_frames; f++) begin
      stage_case_frame(f);
      frame = queue_frame(EXPECT_OLD, $sformatf("workload %0d", f), (f == 0) ? 20 : 0);
    end
    wait_stream_done();
    if (blocked_count != 0)
      fail($sformatf("smp_ready was low on %0d edges of a back-to-back stream without back-pressure", blocked_count));
    wait_beams("workload");
    worst = 0;
    for (int f = first_frame; f < first_frame + case_frames; f++) begin
      check_first_beam(f);
      if (first_offer_edge[f] - transfer_edge[frame_first_in[f]] > worst)
        worst = first_offer_edge[f] - transfer_edge[frame_first_in[f]];
      if (f > first_frame) begin
        if (first_offer_edge[f] - first_offer_edge[f - 1] != FRAME_SIZE)
          fail($sformatf("frame %0d: first beam %0d cycles after the previous frame's", f,
                         first_offer_edge[f] - first_offer_edge[f - 1]));
        if (first_beam_edge[f] != last_beam_edge[f - 1] + 1)
          fail($sformatf("frame %0d: a gap of %0d cycles after the previous frame's last beam", f,
                         first_beam_edge[f] - last_beam_edge[f - 1] - 1));
      end
    end
    figure("first_beam_latency", worst);
    figure("cycles_per_frame", (first_offer_edge[first_frame + case_frames - 1] - first_offer_edge[first_frame])
                               / (case_frames - 1));

    // A frame with nothing before or after it
    load_case({cases_root, "/", CASE_SUBFOLDER, "isolated"});
    program_table("isolated");
    wait_clk_cycles(2000);
    stage_case_frame(0);
    frame = queue_frame(EXPECT_OLD, "isolated", 0);
    wait_beams("isolated");
    check_first_beam(frame);

    // Gaps between frames and inside them
    load_case({cases_root, "/", CASE_SUBFOLDER, "gaps"});
    program_table("gaps");
    first_frame = expected_beams / FRAME_SIZE;
    for (int f = 0; f < case_frames; f++) begin
      stage_case_frame(f);
      case (f)
        3: stage_gaps[1] = 7;
        4: for (int b = 0; b < 5; b++) begin
             element = 1 + draw(FRAME_SIZE - 1);
             stage_gaps[element] = 1 + draw(3);
           end
        5: begin
             stage_gaps[1000] = 200;
             stage_gaps[1023] = 1;
           end
        default: ;
      endcase
      count = (f == 0) ? 1500 : (f == 1) ? 1 : (f == 2) ? 15 : (f == 3) ? 40 : (f == 4) ? 500 : 0;
      frame = queue_frame(EXPECT_OLD, $sformatf("gaps %0d", f), count);
    end
    wait_stream_done();
    wait_beams("gaps");
    for (int f = first_frame; f < first_frame + case_frames; f++)
      check_first_beam(f);
  endtask

  // Back-pressure across frame boundaries

  task automatic expect_frame_count();
    logic [31:0] data;
    read_register(ADDR_FRAME_COUNT, data);
    if (data != 32'(expected_beams / FRAME_SIZE))
      fail($sformatf("FRAME_COUNT reads %0d after %0d frames", data, expected_beams / FRAME_SIZE));
  endtask

  // Queue frames of the loaded case with the given gap before each; returns the first frame's number
  function automatic int queue_case(input string name, input int gap_first, input int gap_between);
    int first_frame;
    int frame;
    first_frame = expected_beams / FRAME_SIZE;
    for (int f = 0; f < case_frames; f++) begin
      stage_case_frame(f);
      frame = queue_frame(EXPECT_OLD, $sformatf("%s %0d", name, f), (f == 0) ? gap_first : gap_between);
    end
    return first_frame;
  endfunction

  function automatic void stall_at(input int frame, input int position, input int cycles);
    stall_before[frame * FRAME_SIZE + position] = cycles;
  endfunction

  task automatic finish_part(input string name, input bit expect_blocking);
    wait_stream_done();
    wait_beams(name);
    if (expect_blocking && blocked_count == 0)
      fail($sformatf("%s: back-pressure never lowered smp_ready", name));
    progress($sformatf("%s: %0d frames delivered, smp_ready low on %0d edges while offered", name,
                       expected_beams / FRAME_SIZE, blocked_count));
    expect_frame_count();
  endtask

  function automatic int boundary_stall();
    int lengths [11];
    lengths = '{1, 2, 3, 4, 5, 8, 13, 40, 300, 1500, 2600};
    return lengths[draw(11)];
  endfunction

  task automatic run_freeze();
    int base_frame;
    int frame;
    int gaps [6];
    int count;
    int first;

    // Stalls at output frame boundaries, in mid-frame and in frame tails of a back-to-back stream
    load_case({cases_root, "/", CASE_SUBFOLDER, "workload"});
    program_table("workload");
    reset_blocked();
    base_frame = queue_case("workload", 20, 0);
    stall_at(base_frame + 0, 1023, 1);
    stall_at(base_frame + 1, 0, 2);
    stall_at(base_frame + 1, 512, 3000);
    stall_at(base_frame + 2, 1023, 2500);
    stall_at(base_frame + 4, 0, 1500);
    for (int position = 995; position < FRAME_SIZE; position += 3)
      stall_at(base_frame + 4, position, 1 + (position % 5));
    ready_mode[base_frame + 4] = READY_TOGGLE;
    ready_mode[base_frame + 5] = READY_RANDOM;
    ready_low[base_frame + 5] = 50;
    ready_mode[base_frame + 6] = READY_TOGGLE;
    stall_at(base_frame + 7, 1000, 2000);
    stall_at(base_frame + 8, 1022, 700);
    stall_at(base_frame + 8, 1023, 3);
    stall_at(base_frame + 9, 0, 1100);
    stall_at(base_frame + 9, 1010, 40);
    stall_at(base_frame + 9, 1023, 200);
    finish_part("workload", 1'b1);

    // The same frames again, each with stalls drawn about its boundary and in its tail
    reset_blocked();
    base_frame = queue_case("workload again", 20, 0);
    for (int f = 0; f < case_frames; f++) begin
      stall_at(base_frame + f, FRAME_SIZE - 1 - draw(8), boundary_stall());
      stall_at(base_frame + f, FRAME_SIZE - 9 - draw(24), boundary_stall());
      if (f > 0)
        stall_at(base_frame + f, draw(8), boundary_stall());
    end
    finish_part("workload again", 1'b0);

    // One frame with nothing before or after it, stalled in its tail
    load_case({cases_root, "/", CASE_SUBFOLDER, "isolated"});
    program_table("isolated");
    reset_blocked();
    base_frame = queue_case("isolated", 100, 0);
    stall_at(base_frame, 600, 5);
    stall_at(base_frame, 1000, 50);
    stall_at(base_frame, 1010, 1);
    stall_at(base_frame, 1015, 2);
    stall_at(base_frame, 1023, 300);
    finish_part("isolated", 1'b0);

    // Long stalls at boundaries with input gaps of several lengths between frames
    load_case({cases_root, "/", CASE_SUBFOLDER, "gaps"});
    program_table("gaps");
    reset_blocked();
    gaps = '{100, 0, 3, 17, 40, 1};
    base_frame = expected_beams / FRAME_SIZE;
    for (int f = 0; f < case_frames; f++) begin
      stage_case_frame(f);
      frame = queue_frame(EXPECT_OLD, $sformatf("gaps %0d", f), gaps[f]);
    end
    stall_at(base_frame + 0, 1023, 2600);
    stall_at(base_frame + 2, 0, 2600);
    stall_at(base_frame + 3, 512, 1800);
    ready_mode[base_frame + 4] = READY_RANDOM;
    ready_low[base_frame + 4] = 30;
    stall_at(base_frame + 5, 1023, 500);
    finish_part("gaps", 1'b1);

    // Random patterns and long stalls at random beams
    load_case({cases_root, "/", CASE_SUBFOLDER, "levels"});
    program_table("levels");
    reset_blocked();
    base_frame = expected_beams / FRAME_SIZE;
    for (int f = 0; f < case_frames; f++) begin
      stage_case_frame(f);
      frame = queue_frame(EXPECT_OLD, $sformatf("levels %0d", f), (f == 0) ? 100 : draw(41));
      ready_mode[frame] = draw(3);
      ready_low[frame] = 10 + draw(81);
    end
    for (int s = 0; s < 4; s++)
      stall_at(base_frame + draw(case_frames), draw(FRAME_SIZE), 500 + draw(2501));
    finish_part("levels", 1'b0);

    load_case({cases_root, "/", CASE_SUBFOLDER, "extreme"});
    program_table("extreme");
    reset_blocked();
    base_frame = queue_case("extreme", 100, 0);
    frame = queue_case("extreme", 0, 0);
    for (int f = 0; f < 2 * case_frames; f++)
      ready_mode[base_frame + f] = READY_TOGGLE;
    stall_at(base_frame + 2 * case_frames - 1, 1023, 1200);
    stall_at(base_frame + 1, 0, 2100);
    finish_part("extreme", 1'b1);

    // A stream with stray samples and a short frame, whose zero fill meets back-pressure
    load_case({cases_root, "/", CASE_SUBFOLDER, "malformed"});
    program_table("malformed");
    reset_blocked();
    first = stream_length;
    for (int n = 0; n < case_words; n++) begin
      stream_word[first + n] = case_samples[n];
      stream_gap[first + n] = (n == 0) ? 100 : 0;
      stream_not_before[first + n] = 0;
      transfer_edge[first + n] = -1;
    end
    base_frame = expected_beams / FRAME_SIZE;
    for (int f = 0; f < case_frames; f++) begin
      stage_case_frame(f);
      frame = expect_frame(EXPECT_OLD, $sformatf("malformed %0d", f), -1);
      ready_mode[frame] = READY_RANDOM;
      ready_low[frame] = 20 + draw(60);
    end
    stall_at(base_frame, 0, 2500 + draw(500));
    stream_length = first + case_words;
    finish_part("malformed", 1'b1);
  endtask

  // STATUS.calibration_saturation

  localparam int LOUD_CANDIDATES = 8;

  // Words of the flag table that no quiet sample can saturate; elements 5 and 6 of each eight hold the
  // gains 32767 and -32768 for the samples that round onto a bound
  function automatic logic [31:0] flag_gain(input int element);
    logic [15:0] junk;
    junk = 16'(draw(65536));
    if (element == 7)
      return 32'h4000_4000;
`ifdef FELDSPAR_FINAL
    if (element % 8 == 5)
      return 32'h0000_7fff;
    if (element % 8 == 6)
      return 32'h0000_8000;
    case (draw(8))
      0: return {16'sd0, 16'sd32767};
      1: return {16'sd0, -16'sd32768};
      2: return {16'sd32767, 16'sd0};
      3: return {-16'sd32768, 16'sd0};
      4: return {16'sd16384, 16'sd16384};
      5: return {16'sd16384, -16'sd16384};
      6: return {-16'sd12000, 16'sd20000};
      default: return {-16'sd22000, -16'sd10000};
    endcase
`else
    if (element % 8 == 5)
      return {junk, 16'sd32767};
    if (element % 8 == 6)
      return {junk, -16'sd32768};
    case (draw(6))
      0: return {junk, 16'sd32767};
      1: return {junk, -16'sd32768};
      2: return {junk, 16'sd30000};
      3: return {junk, -16'sd30000};
      4: return {junk, 16'sd26000};
      default: return {junk, -16'sd26000};
    endcase
`endif
  endfunction

  function automatic logic [39:0] quiet_sample(input int element);
    logic [39:0] word;
    word = sample_word(draw(2001) - 1000, draw(2001) - 1000, element == 0, draw(32), draw(256));
    if (saturates(word, cal_shadow[element]))
      $fatal(1, "quiet sample %h saturates with gain %h", word, cal_shadow[element]);
    return word;
  endfunction

  function automatic logic [39:0] loud_sample(input int element);
    int choice;
    int x_i [LOUD_CANDIDATES];
    int x_q [LOUD_CANDIDATES];
    logic [39:0] word;
    x_i = '{2047, -2048, 0, 0, 2047, 2047, -2048, -2048};
    x_q = '{0, 0, 2047, -2048, 2047, -2048, 2047, -2048};
    choice = draw(LOUD_CANDIDATES);
    for (int n = 0; n < LOUD_CANDIDATES; n++) begin
      word = sample_word(x_i[(choice + n) % LOUD_CANDIDATES], x_q[(choice + n) % LOUD_CANDIDATES], element == 0,
                         draw(32), draw(256));
      if (saturates(word, cal_shadow[element]))
        return word;
    end
    $fatal(1, "no loud sample saturates with gain %h", cal_shadow[element]);
    return word;
  endfunction

  // A sample whose product rounds exactly onto 32767 or -32768, which is not a saturation
  function automatic logic [39:0] bound_sample(input int element);
    logic [39:0] word;
    word = draw(2) ? sample_word(1024, draw(201) - 100, element == 0) : sample_word(draw(201) - 100, 1024, element == 0);
`ifdef FELDSPAR_FINAL
    word = draw(2) ? sample_word(1024, 0, element == 0) : sample_word(0, 1024, element == 0);
`endif
    if (!on_bound(word, cal_shadow[element]) || saturates(word, cal_shadow[element]))
      $fatal(1, "sample %h is not on a bound with gain %h", word, cal_shadow[element]);
    return word;
  endfunction

  // Stage a frame of quiet samples with some on a bound, and loud ones at the listed elements
  function automatic void stage_flag_frame(input int loud_first, input int loud_second = -1, input int bounds = 8);
    int element;
    for (int n = 0; n < FRAME_SIZE; n++) begin
      stage_words[n] = quiet_sample(n);
      stage_old[n] = 'x;
      stage_new[n] = 'x;
      stage_gaps[n] = 0;
    end
    for (int b = 0; b < bounds; b++) begin
      element = 8 * (1 + draw(FRAME_SIZE / 8 - 2)) + 5 + draw(2);
      stage_words[element] = bound_sample(element);
    end
    if (loud_first >= 0)
      stage_words[loud_first] = loud_sample(loud_first);
    if (loud_second >= 0)
      stage_words[loud_second] = loud_sample(loud_second);
  endfunction

  task automatic program_flag_table();
    progress("writing the calibration table of the flag test");
    for (int n = 0; n < FRAME_SIZE; n++) begin
      cal_shadow[n] = flag_gain(n);
      write_register(ADDR_CAL + 13'(4 * n), cal_shadow[n]);
    end
    for (int z = 0; z < 32; z++)
      write_register(ADDR_ZONE + 13'(4 * z), 32'(draw(1 << 24)));
    write_register(ADDR_BIN_BASE, 32'(draw(65536)));
    write_register(ADDR_BIN_STEP, 32'(draw(65536)));
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic quiet_flag(input string when);
    wait_beams(when);
    clear_flag();
    wait_clk_cycles(10);
    if (flag_now !== 1'b0 && flag_probe_present)
      fail($sformatf("%s: the flag did not clear", when));
    if (PORTS_ONLY)
      expect_flag(1'b0, {when, ", after a clear"});
    forget_flag_events();
    reset_blocked();
  endtask

  // The flag rose exactly once, the given edges after the transfer edge, and did not fall. Ports only, a
  // STATUS read that starts after that edge must return 1.
  task automatic expect_one_rise(input string what, input longint transfer, input int edges);
    if (PORTS_ONLY) begin
      if (clk_now() <= transfer + edges)
        fail($sformatf("%s: bench read STATUS before the set edge %0d", what, transfer + edges));
      expect_flag(1'b1, $sformatf("%s, read after the set edge %0d", what, transfer + edges));
      return;
    end
    if (!flag_probe_present) begin
      fail($sformatf("%s: the set edge cannot be observed, the STATUS flop is not in the RTL", what));
      return;
    end
    if (flag_rises.size() != 1 || flag_falls.size() != 0) begin
      fail($sformatf("%s: %0d rises and %0d falls of the flag, expected one rise on edge %0d", what,
                     flag_rises.size(), flag_falls.size(), transfer + edges));
      foreach (flag_rises[n]) progress($sformatf("  rise on edge %0d", flag_rises[n]));
      return;
    end
    if (flag_rises[0] != transfer + edges)
      fail($sformatf("%s: set %0d edges after the transfer edge %0d, expected %0d", what, flag_rises[0] - transfer,
                     transfer, edges));
    else
      progress($sformatf("%s: set %0d edges after the transfer edge %0d, as expected", what, edges, transfer));
  endtask

  function automatic void expect_no_rise(input string what);
    if (flag_probe_present && flag_rises.size() != 0)
      fail($sformatf("%s: the flag rose on edge %0d, but no product saturated", what, flag_rises[0]));
    else if (flag_probe_present)
      progress($sformatf("%s: the flag stayed clear", what));
  endfunction

  // One loud sample in a frame without back-pressure; extra edges come from waiting in the input buffer
  task automatic flag_frame(input string what, input int element, input int gap_first, input int extra = 0);
    int frame;
    longint transfer;
    frame = queue_frame(EXPECT_FRAMING, what, gap_first);
    wait_transfer(frame_first_in[frame] + element);
    transfer = transfer_edge[frame_first_in[frame] + element];
    wait_clk(transfer + set_edge + extra + 20);
    expect_one_rise(what, transfer, set_edge + extra);
    expect_flag(1'b1, what);
    quiet_flag(what);
  endtask

  task automatic flag_plain();
    int first;
    int frame;
    int gap;

    // Products on a bound, and loud samples dropped outside a frame
    stage_flag_frame(-1, -1, 64);
    frame = queue_frame(EXPECT_FRAMING, "bounds only", 20);
    wait_stream_done();
    wait_clk_cycles(set_edge + 20);
    expect_no_rise("products rounding onto a bound");
    expect_flag(1'b0, "products rounding onto a bound");
    quiet_flag("bounds only");

    first = stream_length;
    for (int n = 0; n < 5; n++) begin
      stage_words[n] = sample_word(2047, -2048, 1'b0);
      stage_gaps[n] = 0;
    end
    first = append_samples(5, 10);
    stream_length = first + 5;
    wait_stream_done();
    wait_clk_cycles(set_edge + 20);
    expect_no_rise("dropped loud samples");
    expect_flag(1'b0, "dropped loud samples");
    quiet_flag("dropped samples");

    // One loud sample at several places of a frame
    stage_flag_frame(300);
    flag_frame("loud element 300", 300, 20);
    stage_flag_frame(0);
    flag_frame("loud first element after idle", 0, 50);
    stage_flag_frame(1023);
    flag_frame("loud last element", 1023, 20);
    stage_flag_frame(500);
    stage_gaps[500] = 5;
    flag_frame("loud element after a gap of 5", 500, 20);
    stage_flag_frame(600);
    stage_gaps[601] = 9;
    flag_frame("loud element before a gap of 9", 600, 20);

    // A product that saturates only when both gains act
    stage_flag_frame(-1);
    stage_words[7] = sample_word(2047, -2048, 1'b0);
`ifdef FELDSPAR_FINAL
    if (!saturates(stage_words[7], cal_shadow[7]))
      fail("bench: (2047, -2048) with gain 16384 + 16384 j must saturate");
    flag_frame("complex product of element 7", 7, 20);
`else
    if (saturates(stage_words[7], cal_shadow[7]))
      fail("bench: (2047, -2048) with the real gain 16384 must not saturate");
    frame = queue_frame(EXPECT_FRAMING, "real product of element 7", 20);
    wait_stream_done();
    wait_clk_cycles(set_edge + 20);
    expect_no_rise("element 7 with the quadrature gain ignored");
    expect_flag(1'b0, "element 7 with the quadrature gain ignored");
    quiet_flag("element 7");
`endif
  endtask

  // A frame cut short by a loud smp_first: the loud sample waits while the missing elements are filled
  task automatic flag_zero_fill(input int received);
    int first;
    int frame;
    string what;
    what = $sformatf("loud smp_first after %0d samples", received);
    stage_flag_frame(-1, -1, 0);
    first = append_samples(received, 20);
    frame = expect_frame(EXPECT_FRAMING, "short frame", first);
    stream_length = first + received;
    stage_flag_frame(0);
    frame = queue_frame(EXPECT_FRAMING, what, 0);
    wait_transfer(frame_first_in[frame]);
    wait_clk(transfer_edge[frame_first_in[frame]] + set_edge + FRAME_SIZE - received + 20);
    if (transfer_edge[frame_first_in[frame]] != transfer_edge[first + received - 1] + 1)
      fail($sformatf("%s: the loud sample was not transferred right after the short frame", what));
    expect_one_rise(what, transfer_edge[frame_first_in[frame]], set_edge + FRAME_SIZE - received);
    quiet_flag(what);
  endtask

  // Freeze the whole block with beam_ready low from the first beam until smp_ready has been low 300 cycles
  //   loud: element of the third frame that saturates, or -1
  //   freeze: first edge on which a sample waited for smp_ready, measured from the third frame's start
  task automatic flag_freeze(input int loud, output longint freeze, output int last_before, output longint held,
                             output longint transfer, output longint set);
    int frame;
    int third;
    longint limit;
    quiet_flag("before a freeze");
    sink_hold = 1'b1;
    stage_flag_frame(-1, -1, 0);
    frame = queue_frame(EXPECT_FRAMING, "freeze 0", 20);
    stage_flag_frame(-1, -1, 0);
    frame = queue_frame(EXPECT_FRAMING, "freeze 1", 0);
    stage_flag_frame(loud, -1, 0);
    frame = queue_frame(EXPECT_FRAMING, "freeze 2", 0);
    third = frame_first_in[frame];
    limit = clk_now() + 6000;
    while (blocked_count == 0 && clk_now() < limit)
      @(posedge clk);
    if (blocked_count == 0) begin
      fail("beam_ready held low never lowered smp_ready");
      sink_hold = 1'b0;
      return;
    end
    wait_clk(blocked_first + 300);
    #(DRIVE_DELAY);
    sink_hold = 1'b0;
    wait_stream_done();
    wait_beams("freeze");
    freeze = blocked_first - transfer_edge[third];
    held = blocked_count;
    last_before = -1;
    for (int n = 0; n < FRAME_SIZE; n++)
      if (transfer_edge[third + n] < blocked_first)
        last_before = n;
    transfer = (loud >= 0) ? transfer_edge[third + loud] : -1;
    set = (flag_rises.size() == 1) ? flag_rises[0] : -1;
    if (loud >= 0 && flag_rises.size() != 1 && !PORTS_ONLY)
      fail($sformatf("freeze with loud element %0d: %0d rises of the flag", loud, flag_rises.size()));
    if (loud < 0)
      expect_no_rise("freeze without a loud sample");
    if (PORTS_ONLY)
      expect_flag(loud >= 0, $sformatf("after a freeze with loud element %0d", loud));
  endtask

  task automatic flag_back_pressure();
    longint freeze;
    longint pilot_freeze;
    int     last_before;
    int     pilot_last;
    longint held;
    longint transfer;
    longint set;
    longint stall;
    longint common;
    int     window;
    int     loud;
    string  verdict;

    flag_freeze(-1, pilot_freeze, pilot_last, held, transfer, set);
    progress({$sformatf("pilot: smp_ready first held a sample %0d cycles after the third frame's first transfer, ",
                        pilot_freeze), $sformatf("after element %0d; %0d cycles held", pilot_last, held)});
    figure("freeze_element", pilot_last);
    common = -1;
    for (int offset = -3; offset <= 12; offset++) begin
      loud = pilot_last - offset;
      flag_freeze(loud, freeze, last_before, held, transfer, set);
      if (freeze != pilot_freeze)
        progress($sformatf("note: this freeze began %0d cycles after the frame, the pilot's after %0d", freeze,
                           pilot_freeze));
      if (set < 0 || !flag_probe_present) begin
        if (!flag_probe_present && !PORTS_ONLY)
          fail("freeze: the set edge cannot be observed, the STATUS flop is not in the RTL");
        continue;
      end
      stall = set - transfer - set_edge;
      window = transfers_between(transfer, set);
      progress({$sformatf("freeze, loud element %0d (%0d before the last one taken): transfer edge %0d, ", loud,
                          offset, transfer),
                $sformatf("set %0d edges later, %0d added; %0d samples taken in between, smp_ready low on %0d edges",
                          set - transfer, stall, window, held)});
      verdict = "";
      if (stall < 0) begin
        verdict = $sformatf("set %0d edges after the transfer edge, before edge %0d", set - transfer, set_edge);
      end else if (transfer + set_edge <= blocked_first - 3) begin
        // Set before any hold could reach the input
        if (stall != 0)
          verdict = $sformatf("%0d edges added before the freeze", stall);
      end else if (transfer < blocked_first && (stall != 0 || transfer + set_edge >= blocked_first)) begin
        // In flight when the block froze: every held cycle adds one edge, alike for every such sample.
        // smp_ready falls one or two edges after the front stops, so a sample set just before the fall
        // may have been set before the hold began.
        if (common < 0)
          common = stall;
        if (stall != common)
          verdict = $sformatf("%0d edges added, another sample frozen alike got %0d", stall, common);
        else if (stall < held || stall > held + 2)
          verdict = $sformatf("%0d edges added for %0d cycles of smp_ready low", stall, held);
      end else if (stall > 2) begin
        verdict = $sformatf("taken after the freeze, %0d edges added", stall);
      end
      if (verdict == "" && (window < set_edge || window > set_edge + 2 || (stall == 0 && window != set_edge)))
        verdict = $sformatf("%0d samples taken between transfer and set", window);
      if (verdict != "")
        fail($sformatf("freeze, loud element %0d: %s", loud, verdict));
    end
    if (PORTS_ONLY)
      progress("freeze: the added edges are not judged, since no port shows the set edge");
    else if (common < 0)
      fail("freeze: no loud sample was in flight when the block froze");
    else
      figure("freeze_added_edges", common);
  endtask

  // Placed accesses: an hclk edge is described by the clk edges that fall between it and the next seven, and
  // by its distance to the nearest clk edge among all eight
  localparam int PATTERN_EDGES = 8;
  longint reference_pattern;

  function automatic longint hclk_pattern(input longint number, output real clearance);
    longint pattern;
    longint previous;
    longint current;
    realtime t;
    pattern = 0;
    clearance = 1.0e9;
    previous = clk_edge_at(hclk_time(number));
    for (int step = 0; step < PATTERN_EDGES; step++) begin
      t = hclk_time(number + step);
      current = clk_edge_at(t);
      if (t - clk_time(current) < clearance)
        clearance = t - clk_time(current);
      if (clk_time(current + 1) - t < clearance)
        clearance = clk_time(current + 1) - t;
      if (step > 0)
        pattern = (pattern << 3) | (current - previous);
      previous = current;
    end
    return pattern;
  endfunction

  // First hclk edge at least ahead clk cycles from now whose pattern matches the reference
  function automatic longint placed_edge(input int ahead);
    real clearance;
    longint number;
    number = hclk_edge_at(clk_time(clk_now() + ahead)) + 1;
    while (hclk_pattern(number, clearance) != reference_pattern || clearance < 0.25)
      number++;
    return number;
  endfunction

  task automatic set_flag_now();
    int frame;
    stage_flag_frame(40);
    frame = queue_frame(EXPECT_FRAMING, "set before a placed clear", 20);
    wait_transfer(frame_first_in[frame] + 40);
    wait_clk(transfer_edge[frame_first_in[frame] + 40] + set_edge + 10);
    forget_flag_events();
  endtask

  // Edges from the last clk edge before a clear's sampled address phase to the edge on which it acts
  task automatic measure_clear(output longint offset);
    longint sampled;
    set_flag_now();
    sampled = placed_edge(40);
    write_register(ADDR_STATUS, STATUS_SATURATION, sampled - 1);
    wait_clk_cycles(10);
    offset = -1;
    if (!flag_probe_present)
      return;
    if (flag_falls.size() != 1)
      fail($sformatf("placed clear: %0d falls of the flag", flag_falls.size()));
    else
      offset = flag_falls[0] - clk_edge_at(hclk_time(sampled));
  endtask

  // A clear acting one edge after the set, on the set edge, or one edge before it
  task automatic placed_clear(input int lead, input longint offset);
    longint sampled;
    longint acts;
    longint transfer;
    int     frame;
    int     first;
    string  what;
    logic [31:0] status;
    what = (lead > 0) ? "clear acting before the set edge" : (lead == 0) ? "clear acting on the set edge" :
           "clear acting after the set edge";
    quiet_flag(what);
    sampled = placed_edge(200);
    acts = clk_edge_at(hclk_time(sampled)) + offset;
    transfer = acts + lead - set_edge;
    stage_flag_frame(40, (lead > 0) ? 2 : -1);
    frame = queue_frame(EXPECT_FRAMING, what, 0, transfer - 40);
    first = frame_first_in[frame];
    write_register(ADDR_STATUS, STATUS_SATURATION, sampled - 1);
    wait_transfer(first + 40);
    wait_clk(acts + 20);
    if (transfer_edge[first + 40] != transfer) begin
      fail($sformatf("%s: the loud sample was transferred on edge %0d, not on %0d as placed", what,
                     transfer_edge[first + 40], transfer));
      return;
    end
    progress($sformatf("%s: clear acts on edge %0d, loud sample transferred on edge %0d", what, acts, transfer));
    if (flag_probe_present) begin
      case (lead)
        1:  if (flag_rises.size() != 2 || flag_falls.size() != 1 || flag_rises[0] >= acts
                || flag_falls[0] != acts || flag_rises[1] != acts + 1)
              fail($sformatf("%s: expected a fall on edge %0d and a rise on edge %0d", what, acts, acts + 1));
        0:  if (flag_rises.size() != 1 || flag_falls.size() != 0 || flag_rises[0] != acts)
              fail($sformatf("%s: expected one rise on edge %0d and no fall", what, acts));
        default:
            if (flag_rises.size() != 1 || flag_falls.size() != 1 || flag_rises[0] != acts - 1
                || flag_falls[0] != acts)
              fail($sformatf("%s: expected a rise on edge %0d and a fall on edge %0d", what, acts - 1, acts));
      endcase
      foreach (flag_rises[n]) progress($sformatf("  rise on edge %0d", flag_rises[n]));
      foreach (flag_falls[n]) progress($sformatf("  fall on edge %0d", flag_falls[n]));
    end
    expect_flag(lead >= 0, what);
  endtask

  // hclk phases after a clk edge at which the probed runs place their clears
  localparam real PROBED_PHASES [2] = '{1.441, 3.366};

  function automatic real hclk_phase(input longint number);
    return hclk_time(number) - clk_time(clk_edge_at(hclk_time(number)));
  endfunction

  // Two placements of the clears, each against its own reference pattern. Ports only, the clear's edge cannot
  // be measured, so the clears go to the probed runs' phases, where the bench takes it as given.
  task automatic flag_placed_clears();
    longint first_offset;
    longint second_offset;
    longint first_pattern;
    real    clearance;
    longint number;
    first_pattern = -1;
    for (int placement = 0; placement < 2; placement++) begin
      number = hclk_now() + 5;
      while (hclk_pattern(number, clearance) == first_pattern || clearance < 0.35
             || (PORTS_ONLY && (hclk_phase(number) - PROBED_PHASES[placement] > 0.1
                                || PROBED_PHASES[placement] - hclk_phase(number) > 0.1)))
        number++;
      reference_pattern = hclk_pattern(number, clearance);
      first_pattern = reference_pattern;
      if (PORTS_ONLY) begin
        first_offset = clear_edge;
        second_offset = clear_edge;
      end else begin
        quiet_flag("placed clears");
        measure_clear(first_offset);
        quiet_flag("placed clears");
        measure_clear(second_offset);
      end
      progress($sformatf("placement %0d: hclk %0.3f ns after a clk edge, %0.3f ns clear of clk edges over eight edges",
                         placement, hclk_phase(number), clearance));
      progress($sformatf("placement %0d: clears act %0d and %0d edges after the last clk edge before the address phase%s",
                         placement, first_offset, second_offset, PORTS_ONLY ? " (taken as given)" : ""));
      if (!flag_probe_present && !PORTS_ONLY) begin
        fail("placed clears: the edge on which a clear acts cannot be observed, the STATUS flop is not in the RTL");
        return;
      end
      if (first_offset < 0 || first_offset != second_offset) begin
        fail("placed clears do not act on a repeatable edge");
        return;
      end
      placed_clear(1, first_offset);
      placed_clear(0, first_offset);
      placed_clear(-1, first_offset);
    end
  endtask

  // Reads and clears that the interface orders against the set without any placement
  task automatic flag_bounds();
    int     frame;
    int     first;
    longint transfer;
    logic [31:0] status;

    // A read that ends before the transfer, and one that starts after the set edge
    quiet_flag("read bounds");
    stage_flag_frame(40);
    source_limit = stream_length + 40;
    frame = queue_frame(EXPECT_FRAMING, "read bounds", 20);
    first = frame_first_in[frame];
    wait_transfer(first + 35);
    read_register(ADDR_STATUS, status);
    #(DRIVE_DELAY);
    source_limit = NO_LIMIT;
    if (status[2] !== 1'b0)
      fail("a STATUS read that ended before the loud sample's transfer returned bit 2 set");
    wait_transfer(first + 40);
    transfer = transfer_edge[first + 40];
    read_register(ADDR_STATUS, status, hclk_edge_at(clk_time(transfer + set_edge)) + 1);
    if (status[2] !== 1'b1)
      fail("a STATUS read that started after the set edge returned bit 2 clear");
    wait_clk(transfer + set_edge + 10);
    expect_one_rise("loud sample held back until a read ended", transfer, set_edge);

    // A clear that ends before the transfer leaves the sample's set
    quiet_flag("clear bounds");
    stage_flag_frame(40, 2);
    source_limit = stream_length + 40;
    frame = queue_frame(EXPECT_FRAMING, "clear before the transfer", 20);
    first = frame_first_in[frame];
    wait_transfer(first + 35);
    write_register(ADDR_STATUS, STATUS_SATURATION);
    #(DRIVE_DELAY);
    source_limit = NO_LIMIT;
    wait_transfer(first + 40);
    transfer = transfer_edge[first + 40];
    wait_clk(transfer + set_edge + 10);
    if (flag_probe_present && (flag_rises.size() != 2 || flag_falls.size() != 1
                               || flag_rises[1] != transfer + set_edge))
      fail($sformatf("clear before the transfer: expected a set on edge %0d after the clear", transfer + set_edge));
    expect_flag(1'b1, "a clear that ended before the loud sample's transfer");
    write_register(ADDR_STATUS, 32'h0);
    expect_flag(1'b1, "a write of 0 to STATUS");
    write_register(ADDR_STATUS, STATUS_FRAME_ERROR);
    expect_flag(1'b1, "a write of 1 to STATUS bit 1 alone");

    // A clear that starts after the set edge clears the bit
    quiet_flag("clear after the set");
    stage_flag_frame(40);
    frame = queue_frame(EXPECT_FRAMING, "clear after the set", 20);
    first = frame_first_in[frame];
    wait_transfer(first + 40);
    transfer = transfer_edge[first + 40];
    write_register(ADDR_STATUS, STATUS_SATURATION, hclk_edge_at(clk_time(transfer + set_edge)) + 1);
    expect_flag(1'b0, "a clear that started after the set edge");
    quiet_flag("clear after the set");
  endtask

  // hresetn leaves the flag, rst_n clears it
  task automatic flag_resets();
    logic [31:0] data;
    bit okay;
    quiet_flag("resets");
    set_flag_now();
    wait_beams("resets");
    expect_frame_count();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    expect_flag(1'b1, "after hresetn");
    wait_clk_cycles(1);
    #(clk_period / 3.0);
    rst_n = 1'b0;
    wait_clk_cycles(4);
    if (flag_probe_present && flag_now !== 1'b0)
      fail("rst_n did not clear the flag");
    #(clk_period / 3.0);
    rst_n = 1'b1;
    for (int attempt = 0; attempt < 20; attempt++) begin
      bus_access(1'b0, ADDR_STATUS, 32'h0, data, okay);
      if (okay)
        break;
    end
    if (!okay)
      fail("the block never answered OKAY after rst_n");
    else if (data[2] !== 1'b0)
      fail("STATUS.calibration_saturation reads 1 after rst_n");
  endtask

  task automatic run_flag();
    program_flag_table();
    flag_plain();
    flag_zero_fill(1000);
    flag_zero_fill(300);
    flag_zero_fill(1023);
    flag_back_pressure();
    flag_placed_clears();
    flag_bounds();
    flag_resets();
  endtask

  // Register writes that race a frame

  localparam int RACE_NONE   = 0;
  localparam int RACE_BEFORE = 1;
  localparam int RACE_AFTER  = 2;
  localparam int RACE_FREE   = 3;

  function automatic string register_name(input logic [12:0] address);
    if (address >= ADDR_CAL)
      return $sformatf("CAL[%0d]", (address - ADDR_CAL) / 4);
    if (address >= ADDR_ZONE)
      return $sformatf("ZONE[%0d]", (address - ADDR_ZONE) / 4);
    return (address == ADDR_BIN_BASE) ? "BIN_BASE" : "BIN_STEP";
  endfunction

  task automatic run_race();
    logic [63:0] plan;
    logic [63:0] flags;
    logic [12:0] address;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] status;
    int     kind;
    int     element;
    int     frame;
    int     first;
    int     mode;
    longint transfer;
    longint planned;
    longint start;
    int     lead;
    bit     flag_expected;
    string  what;
    string  outcome;

    load_case({vectors_root, "/", REVISION, "/race"});
    program_table("race");
    for (int f = 0; f < case_frames; f++) begin
      plan = case_plan[f];
      flags = case_flags[f];
      kind = int'(plan[63:60]);
      element = int'(plan[57:48]);
      address = plan[44:32];
      data = plan[31:0];
      what = (kind == RACE_NONE) ? $sformatf("race frame %0d", f) :
             $sformatf("race frame %0d, %s write of %s %s element %0d", f,
                       (kind == RACE_BEFORE) ? "ended" : (kind == RACE_AFTER) ? "started" : "racing",
                       register_name(address), (kind == RACE_BEFORE) ? "before" : (kind == RACE_AFTER) ? "after" : "at",
                       element);
      mode = (kind == RACE_BEFORE) ? EXPECT_NEW : (kind == RACE_FREE) ? EXPECT_EITHER : EXPECT_OLD;

      // Fault for checking the bench: each fixed outcome turned round
      if (fault == "swap_outcomes" && kind != RACE_NONE && mode != EXPECT_EITHER)
        mode = (mode == EXPECT_NEW) ? EXPECT_OLD : EXPECT_NEW;
      for (int n = 0; n < FRAME_SIZE; n++) begin
        stage_words[n] = case_samples[f * FRAME_SIZE + n];
        stage_old[n] = case_beams[f * FRAME_SIZE + n];
        stage_new[n] = case_alt[f * FRAME_SIZE + n];
        stage_gaps[n] = 0;
      end
      quiet_flag(what);

      case (kind)
        RACE_BEFORE: begin
          // Hold the raced sample back until the write's OKAY has ended
          source_limit = stream_length + element;
          frame = queue_frame(mode, what, 20);
          first = frame_first_in[frame];
          if (element >= 4)
            wait_transfer(first + element - 4);
          write_register(address, data);
          #(DRIVE_DELAY);
          source_limit = NO_LIMIT;
        end
        RACE_AFTER: begin
          // Start the address phase on the first hclk edge after the transfer
          frame = queue_frame(mode, what, 20);
          first = frame_first_in[frame];
          wait_transfer(first + element);
          write_register(address, data, hclk_now());
          if (blocked_count != 0)
            fail($sformatf("%s: smp_ready fell before the write ended", what));
        end
        RACE_FREE: begin
          // Start the address phase one to six hclk cycles before the planned transfer; a write whose
          // OKAY has ended before the sample is offered must then be used
          planned = clk_now() + 80 + element;
          frame = queue_frame(mode, what, 0, planned - element);
          first = frame_first_in[frame];
          lead = 1 + draw(6);
          start = hclk_edge_at(clk_time(planned) - 0.01) - lead + 1;
          write_register(address, data, start);
          if (bus_end_time <= clk_time(planned - 1)) begin
            frame_mode[frame] = EXPECT_NEW;
            progress($sformatf("%s: address phase %0d hclk cycles ahead, OKAY ended before the offer", what, lead));
          end else begin
            progress($sformatf("%s: address phase %0d hclk cycles ahead, OKAY ended %0.1f ns after the offer", what,
                               lead, bus_end_time - clk_time(planned - 1)));
          end
          wait_transfer(first + element);
          if (transfer_edge[first + element] != planned)
            fail($sformatf("%s: the sample was transferred on edge %0d, not on %0d as placed", what,
                           transfer_edge[first + element], planned));
        end
        default:
          frame = queue_frame(mode, what, 20);
      endcase
      first = frame_first_in[frame];
      wait_stream_done();
      wait_beams(what);
      transfer = transfer_edge[first + element];

      // Flag of the outcome that the beams show
      case (frame_outcome[frame])
        EXPECT_OLD: begin flag_expected = flags[32]; outcome = "old value"; end
        EXPECT_NEW: begin flag_expected = flags[33]; outcome = "new value"; end
        default:    begin flag_expected = flags[32]; outcome = "no outcome"; end
      endcase
      if (kind == RACE_FREE)
        progress($sformatf("%s: the frame used the %s", what, outcome));
      expect_flag(flag_expected, {what, ", with the ", outcome});
      if (frame_outcome[frame] == EXPECT_NEW && flags[33] && int'(flags[27:16]) == element)
        expect_one_rise(what, transfer, set_edge);
      else if (!flag_expected)
        expect_no_rise(what);

      // The write has landed; a saturating word is written back for the frames after
      if (kind != RACE_NONE) begin
        read_register(address, status);
        if (status !== data)
          fail($sformatf("%s: %s reads %h after the write of %h", what, register_name(address), status, data));
        if (address >= ADDR_CAL) begin
          old_word = cal_shadow[element];
          cal_shadow[element] = data;
          if (plan[59]) begin
            write_register(address, old_word);
            cal_shadow[element] = old_word;
          end
        end
      end
    end
    expect_frame_count();
  endtask
