// Low-power testbench runs

  // Idle states of the shut_frame sweep
  localparam int STATE_ENABLED  = 0;
  localparam int STATE_DISABLED = 1;
  localparam int STATE_HELD     = 2;
  localparam int HOLD_CYCLES    = 20000;

  string cases_root;
  bit    debug_sweep = $test$plusargs("debug_sweep");
  string lp_cases_root;

  function automatic string state_name(input int state);
    case (state)
      STATE_ENABLED:  return "enabled with no frame";
      STATE_DISABLED: return "CTRL.enable clear, then set";
      default:        return "CTRL.enable clear with a sample held";
    endcase
  endfunction

  // Place of the hclk edge within a clk cycle for each attempt at an offset, since an access can act one cycle
  // earlier or later from one placement to the next
  function automatic real placement(input int attempt);
    case ((attempt / 3) % 5)
      0:       return 0.5;
      1:       return 0.2;
      2:       return 0.8;
      3:       return 0.05;
      default: return 0.65;
    endcase
  endfunction

  function automatic int request_shift(input int attempt);
    case (attempt % 3)
      0:       return 0;
      1:       return -1;
      default: return 1;
    endcase
  endfunction

  // Edge of a slot's last beam, known once its first beam is offered with beam_ready high
  task automatic predict_last_beam(input int slot, output longint last);
    wait (slot_first_beam[slot] >= 0);
    last = slot_first_beam[slot] + FRAME_SIZE - 1;
  endtask

  task automatic wait_edge(input longint edge_number);
    while (cycle < edge_number)
      @(posedge clk);
  endtask

  // First edge after last on which the probe saw the gate shut; -1 without the probe or before the log
  function automatic longint first_shut_after(input longint last, input longint limit);
    if (!gate_probed)
      return -1;
    for (longint e = last + 1; e < limit && e < cycle; e++)
      if (!gate_open[e % GATE_LOG])
        return e;
    return -1;
  endfunction

  // shut_frame: a frame started at every offset from the last beam's transfer, in each idle state

  task automatic sweep_state(input int state, inout int previous, inout int frame);
    bit     hit [0:255];
    int     target;
    int     attempts;
    int     offset;
    int     delay;
    int     slot;
    int     shut_count;
    int     missed;
    int     first_cycle_hits;
    int     shut_edge_hits;
    int     drain_low;
    int     drain_high;
    longint last;
    longint request;
    longint shut;
    string  missed_list;

    progress($sformatf("sweeping frame starts 0 to %0d cycles after the last beam, %s", sweep_last,
                       state_name(state)));
    foreach (hit[i])
      hit[i] = 1'b0;
    delay = (state == STATE_HELD) ? 22 : 30;
    first_cycle_hits = 0;
    shut_edge_hits = 0;
    drain_low = 1000;
    drain_high = -1;
    target = 0;
    attempts = 0;
    while (target <= sweep_last) begin
      if (hit[target]) begin
        target++;
        attempts = 0;
        continue;
      end
      frame = (frame + 1) % case_frames;

      // Stop acceptance during the frame before, and hold the next first sample at the port if asked
      if (state != STATE_ENABLED) begin
        wait (slot_first_transfer[previous] >= 0);
        repeat (300) @(posedge clk);
        set_enable(1'b0);
      end
      slot = -1;
      if (state == STATE_HELD) begin
        slot = queue_frame(frame, 0);
        slot_held[slot] = 1'b1;
      end

      // Start the frame target cycles after the last beam
      predict_last_beam(previous, last);
      case (state)
        STATE_ENABLED:
          slot = queue_frame(frame, last + target);
        STATE_DISABLED: begin
          request = last + target - delay + request_shift(attempts);
          wait_edge(request - 7);
          set_enable_placed(1'b1, request, placement(attempts));
          slot = queue_frame(frame, cycle + 1);
        end
        default: begin
          request = last + target - delay + request_shift(attempts);
          wait_edge(request - 7);
          set_enable_placed(1'b1, request, placement(attempts));
        end
      endcase
      wait (slot_first_transfer[slot] >= 0);
      wait_slot_delivered(previous);
      if (slot_last_beam[previous] != last)
        fail($sformatf("slot %0d: last beam on edge %0d, expected %0d with beam_ready high", previous,
                       slot_last_beam[previous], last));
      offset = int'(slot_first_transfer[slot] - slot_last_beam[previous]);
      if (offset >= 0 && offset <= 255)
        hit[offset] = 1'b1;
      if (state != STATE_ENABLED && debug_sweep)
        progress($sformatf("target %0d, request %0d, placement %0.2f: offset %0d", target, request - last,
                           placement(attempts), offset));
      if (state != STATE_ENABLED && attempts == 0)
        delay = delay + offset - target;

      // Where the gate stood, if the probe sees it
      shut_count = shut_before(slot_first_transfer[slot]);
      if (shut_count == 1)
        first_cycle_hits++;
      if (shut_count == 0 && gate_probed && !gate_open[slot_first_transfer[slot] % GATE_LOG])
        shut_edge_hits++;
      shut = first_shut_after(slot_last_beam[previous], slot_first_transfer[slot]);
      if (shut >= 0) begin
        if (shut - slot_last_beam[previous] < drain_low)
          drain_low = int'(shut - slot_last_beam[previous]);
        if (shut - slot_last_beam[previous] > drain_high)
          drain_high = int'(shut - slot_last_beam[previous]);
      end
      if (offset % 10 == 0 || shut_count == 1)
        progress($sformatf("slot %0d: first sample taken %0d cycles after the last beam%s", slot, offset,
                           gate_probed ? $sformatf(", gate shut for %0d edges before it", shut_count) : ""));
      check_slot_timing(previous, 1'b1);
      previous = slot;
      attempts++;
      if (attempts >= 15 && !hit[target]) begin
        target++;
        attempts = 0;
      end
    end

    // Every offset must have been reached
    missed = 0;
    missed_list = "";
    for (int i = 0; i <= sweep_last; i++)
      if (!hit[i]) begin
        missed++;
        missed_list = {missed_list, $sformatf(" %0d", i)};
      end
    if (missed > 0)
      fail($sformatf("%s: no frame started at offsets%s", state_name(state), missed_list));
    if (gate_probed)
      progress($sformatf("%s: gate shut %0d to %0d cycles after the last beam; %0d frames taken on the shut edge, %0d in the first cycle after it",
                         state_name(state), drain_low, drain_high, shut_edge_hits, first_cycle_hits));
    // Fail a gate that never shuts, or a sweep that never starts a frame in the first cycle after it shuts
    if (gate_probed && drain_high < 0)
      fail($sformatf("%s: the idle gate never shut between frames", state_name(state)));
    else if (gate_probed && first_cycle_hits == 0)
      fail($sformatf("%s: no frame started in the first cycle after the idle gate shut", state_name(state)));
    if (gate_probed)
      $display("FIGURE shut_frame %s drain %0d..%0d shut_edge %0d first_cycle %0d",
               state == STATE_ENABLED ? "enabled" : (state == STATE_DISABLED ? "disabled" : "held"),
               drain_low, drain_high, shut_edge_hits, first_cycle_hits);
  endtask

  task automatic run_shut_frame();
    int previous;
    int frame;
    load_case(cases_root, "workload");
    reset_and_configure();
    set_enable(1'b1);
    frame = 0;
    previous = queue_frame(frame, 0);
    sweep_state(STATE_ENABLED, previous, frame);
    sweep_state(STATE_DISABLED, previous, frame);
    sweep_state(STATE_HELD, previous, frame);
    wait_slot_delivered(previous);
    check_slot_timing(previous, 1'b1);
    settle("after the sweep");
    $display("FIGURE first_beam_latency %0d", slot_first_beam[previous] - slot_first_transfer[previous]);
  endtask

  // held_sample: a first sample held at the port while CTRL.enable is clear, then taken

  task automatic hold_then_enable(input int frame, input string when);
    int slot;
    slot = queue_frame(frame, 0);
    slot_held[slot] = 1'b1;
    wait (slot_first_offered[slot] >= 0);
    progress($sformatf("holding frame %0d's first sample for %0d cycles %s", frame, HOLD_CYCLES, when));
    repeat (HOLD_CYCLES / 2) @(posedge clk);
    expect_read(ADDR_STATUS, status_now(1'b0), "STATUS while the sample is held");
    expect_read(ADDR_FRAME_COUNT, 32'(frames_done), "FRAME_COUNT while the sample is held");
    repeat (HOLD_CYCLES / 2) @(posedge clk);
    if (slot_first_transfer[slot] >= 0)
      fail($sformatf("the held sample was taken on edge %0d while CTRL.enable was 0", slot_first_transfer[slot]));
    set_enable(1'b1);
    wait (slot_first_transfer[slot] >= 0 || cycle > batch_okay_edge + 8);
    if (slot_first_transfer[slot] < 0)
      fail("the held sample was not taken within 8 cycles of the OKAY that set CTRL.enable");
    else
      progress($sformatf("held sample taken %0d cycles after it was first offered", slot_first_transfer[slot]
                         - slot_first_offered[slot]));
    wait_slot_delivered(slot);
    check_slot_timing(slot, 1'b1);
  endtask

  task automatic run_held_sample();
    int slot;
    load_case(cases_root, "workload");
    reset_and_configure();

    // From reset, CTRL.enable never set
    hold_then_enable(3, "after reset");

    // After a frame that CTRL.enable clear ended
    slot = queue_frame(4, 0);
    wait (slot_first_transfer[slot] >= 0);
    repeat (200) @(posedge clk);
    set_enable(1'b0);
    hold_then_enable(5, "after a frame");
    settle("after the held frames");
    if (frames_done != 3)
      fail($sformatf("%0d frames delivered, expected 3", frames_done));
  endtask

  // drain_backpressure: beam_ready low for long stretches while the last frame drains

  task automatic drain_pattern(input int pattern, input int frame);
    int     slot;
    logic [31:0] data;
    int     response;
    slot = queue_frame(frame, 0);
    wait (slot_last_transfer[slot] >= 0);
    case (pattern)
      0: begin
        progress("beam_ready low for 3,000 cycles from the last sample");
        ready_mode = READY_LOW;
        repeat (3000) @(posedge clk);
        expect_read(ADDR_STATUS, status_now(1'b1), "STATUS with the frame held in the block", STATUS_BUSY);
        expect_read(ADDR_FRAME_COUNT, 32'(frames_done), "FRAME_COUNT with the frame held in the block");
        ready_mode = READY_HIGH;
      end
      1: begin
        progress("beam_ready toggling through the drain");
        ready_mode = READY_TOGGLE;
      end
      2: begin
        progress("beam_ready low in 80% of the cycles through the drain");
        ready_low_percent = 80;
        ready_mode = READY_RANDOM;
      end
      3: begin
        progress("the last beam held for 2,500 cycles");
        stall_at[slot * FRAME_SIZE + FRAME_SIZE - 1] = 2500;
        wait (sink_index >= slot * FRAME_SIZE + FRAME_SIZE - 1);
        repeat (1200) @(posedge clk);
        if (sink_index != slot * FRAME_SIZE + FRAME_SIZE - 1)
          fail("the last beam went while beam_ready was low");
        expect_read(ADDR_STATUS, status_now(1'b1), "STATUS with the last beam waiting", STATUS_BUSY);
        expect_read(ADDR_FRAME_COUNT, 32'(frames_done), "FRAME_COUNT with the last beam waiting");
      end
      4: begin
        progress("stalls of 40 cycles before every 16th beam and of 1 to 3 cycles on the last beams");
        for (int beam = 16; beam < FRAME_SIZE; beam += 16)
          stall_at[slot * FRAME_SIZE + beam] = 40;
        for (int beam = FRAME_SIZE - 6; beam < FRAME_SIZE; beam++)
          stall_at[slot * FRAME_SIZE + beam] = 1 + beam % 3;
      end
      5: begin
        progress("beam_ready low until the first beam has waited 2,500 cycles, then toggling");
        ready_mode = READY_LOW;
        wait (slot_first_beam[slot] >= 0);
        repeat (2500) @(posedge clk);
        ready_mode = READY_TOGGLE;
      end
      default: begin
        progress("beam_ready low in half the cycles, and a stall of 1,500 cycles at beam 700");
        stall_at[slot * FRAME_SIZE + 700] = 1500;
        ready_low_percent = 50;
        ready_mode = READY_RANDOM;
      end
    endcase
    wait_slot_delivered(slot);
    ready_mode = READY_HIGH;
    check_slot_timing(slot, 1'b0);
    repeat (500) @(posedge clk);
    if (sink_index != (slot + 1) * FRAME_SIZE)
      fail("beams came after the frame's last beam");
    settle($sformatf("after drain pattern %0d", pattern), 0);
  endtask

  task automatic run_drain_backpressure();
    load_case(cases_root, "workload");
    reset_and_configure();
    set_enable(1'b1);
    for (int pattern = 0; pattern < 7; pattern++)
      drain_pattern(pattern, pattern % case_frames);

    // Three patterns again after CTRL.enable was cleared and set while idle
    for (int pattern = 0; pattern < 7; pattern += 3) begin
      set_enable(1'b0);
      set_enable(1'b1);
      drain_pattern(pattern, (pattern + 7) % case_frames);
    end
    if (gate_probed)
      $display("FIGURE drain_backpressure gate_shut_with_beam %0d", gate_shut_beam_edges);
  endtask

  // reset_stopped: each reset alone while stopped and in traffic, with an access in the first cycle after it

  // Assert rst_n in the middle of a clk cycle, check the ERROR response, and release it mid-cycle with the next
  // frame's first sample offered from the first edge after the release
  task automatic pulse_rst_n(input int frame, output int slot);
    logic [31:0] data;
    int          response;
    @(posedge clk);
    #(clk_period_ns / 2.0);
    rst_n = 1'b0;
    accept_forbidden = 1'b1;
    beams_forbidden = 1'b1;
    enable_now = 1'b0;
    saturation_now = 1'b0;
    frames_done = 0;
    bin_base_now = 16'd0;
    bin_step_now = 16'd0;
    abandon_slots();
    host_read(ADDR_CAL + 13'(4 * 21), data, response);
    if (response != ERROR)
      fail($sformatf("CAL read while rst_n is low: response %0d, expected ERROR", response));
    repeat (6) @(posedge clk);
    #(clk_period_ns / 2.0);
    rst_n = 1'b1;
    slot = queue_frame(frame, cycle + 1);
    slot_held[slot] = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    if (smp_valid !== 1'b1)
      fail("the first sample is not offered in the first cycle after rst_n");
  endtask

  // After rst_n: reset values, zones kept, the calibration table written again, then CTRL.enable takes the held
  // sample
  task automatic recover_from_rst_n(input int slot, input string when);
    wait_for_okay();
    expect_read(ADDR_CTRL, 32'd0, {"CTRL after rst_n ", when});
    expect_read(ADDR_STATUS, 32'd0, {"STATUS after rst_n ", when});
    expect_read(ADDR_FRAME_COUNT, 32'd0, {"FRAME_COUNT after rst_n ", when});
    expect_read(ADDR_LAST_EXP, 32'd0, {"LAST_EXP after rst_n ", when});
    expect_read(ADDR_BIN_BASE, 32'd0, {"BIN_BASE after rst_n ", when});
    expect_read(ADDR_BIN_STEP, 32'd0, {"BIN_STEP after rst_n ", when});
    expect_zones_kept();
    write_configuration(1'b0, 1'b0);
    if (slot_first_transfer[slot] >= 0)
      fail($sformatf("the sample offered after rst_n %s was taken before CTRL.enable was set", when));
    repeat (200) @(posedge clk);
    beams_forbidden = 1'b0;
    set_enable(1'b1);
    wait_slot_delivered(slot);
    check_slot_timing(slot, 1'b1);
    progress($sformatf("frame after rst_n %s delivered, first sample held for %0d cycles", when,
                       slot_first_transfer[slot] - slot_first_offered[slot]));
  endtask

  // Pulse hresetn, release it on an hclk edge, and read a calibration word in the first cycle after it; with
  // cut set the pulse cuts a calibration access that has started
  task automatic pulse_hresetn(input bit cut, input bit cut_write, input int element, input string when);
    int          other;
    logic [31:0] word;
    other = (element + 333) % 1024;
    word = ~cal_now[element];
    if (cut) begin
      batch_clear();
      batch_add(cut_write, ADDR_CAL + 13'(4 * element), word);
      fork
        batch_run(1'b0);
        begin
          wait (host_waiting);
          repeat (2) @(posedge hclk);
          #4.7;
          if (!host_waiting)
            fail($sformatf("hresetn %s came after the access it was to cut", when));
          hresetn = 1'b0;
        end
      join
    end else begin
      @(posedge hclk);
      #4.7;
      hresetn = 1'b0;
    end
    repeat (3) @(posedge hclk);
    hresetn <= #DRIVE_DELAY 1'b1;
    batch_clear();
    batch_add(1'b0, ADDR_CAL + 13'(4 * other), 32'd0);
    batch_add(1'b0, ADDR_CAL + 13'(4 * element), 32'd0);
    batch_run(1'b1);
    if (batch_response[0] != OKAY || batch_read[0] !== cal_now[other])
      fail($sformatf("CAL[%0d] read in the first cycle after hresetn %s: 0x%08h, response %0d, expected 0x%08h", other,
                     when, batch_read[0], batch_response[0], cal_now[other]));
    if (batch_response[1] != OKAY)
      fail($sformatf("CAL[%0d] read after hresetn %s: response %0d", element, when, batch_response[1]));
    else if (cut && cut_write && batch_read[1] === word)
      progress($sformatf("the write cut by hresetn %s reached the calibration table", when));
    else if (batch_read[1] !== cal_now[element])
      fail($sformatf("CAL[%0d] reads 0x%08h after hresetn %s, expected 0x%08h", element, batch_read[1], when,
                     cal_now[element]));

    // Put back a word that a cut write may have changed
    if (cut && cut_write)
      expect_write(ADDR_CAL + 13'(4 * element), cal_now[element]);
    expect_registers({"after hresetn ", when});
  endtask

  task automatic run_reset_stopped();
    int slot;
    load_case(cases_root, "workload");
    reset_and_configure();
    set_enable(1'b1);

    // rst_n while stopped
    slot = queue_frame(0, 0);
    wait_slot_delivered(slot);
    repeat (300) @(posedge clk);
    progress("rst_n while stopped");
    pulse_rst_n(1, slot);
    recover_from_rst_n(slot, "while stopped");

    // rst_n in traffic, with one frame's beams leaving and the next one's samples entering
    slot = queue_frame(2, 0);
    slot = queue_frame(3, 0);
    slot = queue_frame(4, 0);
    wait (sink_index >= (slot - 1) * FRAME_SIZE + 300);
    progress($sformatf("rst_n in traffic, at beam %0d of slot %0d and sample %0d of slot %0d", sink_index % FRAME_SIZE,
                       sink_index / FRAME_SIZE, source_position, source_slot));
    pulse_rst_n(5, slot);
    recover_from_rst_n(slot, "in traffic");
    settle("after the rst_n pulses");

    // hresetn while stopped, alone and cutting a calibration read and write
    repeat (300) @(posedge clk);
    progress("hresetn while stopped");
    pulse_hresetn(1'b0, 1'b0, 17, "while stopped");
    repeat (300) @(posedge clk);
    pulse_hresetn(1'b1, 1'b0, 300, "cutting a read while stopped");
    repeat (300) @(posedge clk);
    pulse_hresetn(1'b1, 1'b1, 301, "cutting a write while stopped");
    repeat (300) @(posedge clk);
    slot = queue_frame(6, 0);
    wait_slot_delivered(slot);
    check_slot_timing(slot, 1'b1);

    // hresetn in traffic
    slot = queue_frame(7, 0);
    slot = queue_frame(8, 0);
    wait (source_slot == slot && source_position >= 100);
    progress("hresetn in traffic");
    pulse_hresetn(1'b0, 1'b0, 500, "in traffic");
    pulse_hresetn(1'b1, 1'b0, 900, "cutting a read in traffic");
    wait_slot_delivered(slot);
    check_slot_timing(slot - 1, 1'b1);
    settle("after the hresetn pulses");
  endtask

  // waited_read: a read with wait states followed by IDLE with hsel low

  task automatic waited_read(input logic [12:0] address, input logic [31:0] expected, input string name,
                             input real fraction);
    align_hclk(clk_edge_number + 8, fraction);
    host_deselect = 1'b1;
    batch_clear();
    batch_add(1'b0, address, 32'd0);
    batch_run(1'b1);
    if (batch_response[0] != OKAY)
      fail($sformatf("waited read of %s: response %0d", name, batch_response[0]));
    else if (batch_read[0] !== expected)
      fail($sformatf("waited read of %s: 0x%08h, expected 0x%08h", name, batch_read[0], expected));
    if (batch_waits[0] == 0)
      fail($sformatf("the read of %s had no wait state", name));
    for (int edge_count = 0; edge_count < 12; edge_count++) begin
      @(posedge hclk);
      if (hsel !== 1'b0)
        fail("the bench left hsel high after the read");
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b, hresp %b on hclk edge %0d after the read of %s, with hsel low", hreadyout, hresp,
                       edge_count + 1, name));
    end
    host_deselect = 1'b0;
  endtask

  task automatic waited_reads(input string when, input bit idle_between);
    int element;
    int zone;
    for (int round = 0; round < 5; round++) begin
      element = draw_host(1024);
      zone = draw_host(32);
      if (idle_between)
        repeat (200) @(posedge clk);
      waited_read(ADDR_CAL + 13'(4 * element), cal_now[element], $sformatf("CAL[%0d] %s", element, when),
                  0.1 + 0.2 * real'(round));
      if (idle_between)
        repeat (200) @(posedge clk);
      waited_read(ADDR_BIN_BASE, {16'd0, bin_base_now}, {"BIN_BASE ", when}, 0.2 * real'(round));
      waited_read(ADDR_ZONE + 13'(4 * zone), {8'd0, zones_now[zone]}, $sformatf("ZONE[%0d] %s", zone, when),
                  0.05 + 0.2 * real'(round));
      waited_read(ADDR_CTRL, {31'd0, enable_now}, {"CTRL ", when}, 0.15 + 0.2 * real'(round));
      if (idle_between) begin
        waited_read(ADDR_FRAME_COUNT, 32'(frames_done), {"FRAME_COUNT ", when}, 0.3);
        waited_read(ADDR_STATUS, status_now(1'b0), {"STATUS ", when}, 0.7);
      end
    end

    // A calibration write and its read back to back, then IDLE
    element = draw_host(1024);
    cal_now[element] = cal_now[element] ^ 32'h0001_0000;
    batch_clear();
    batch_add(1'b1, ADDR_CAL + 13'(4 * element), cal_now[element]);
    batch_run(1'b0);
    waited_read(ADDR_CAL + 13'(4 * element), cal_now[element], $sformatf("CAL[%0d] just written %s", element, when),
                0.5);
    if (batch_response[0] != OKAY)
      fail("calibration write before a waited read failed");
  endtask

  task automatic run_waited_read();
    int slot;
    load_case(cases_root, "workload");
    reset_and_configure();
    set_enable(1'b1);
    slot = queue_frame(0, 0);
    wait_slot_delivered(slot);
    progress("waited reads while stopped");
    waited_reads("while stopped", 1'b1);

    // The changed word belongs to no frame in flight, so the next frames still match the case
    progress("waited reads in traffic");
    write_configuration(1'b0, 1'b0);
    slot = queue_frame(1, 0);
    slot = queue_frame(2, 0);
    wait (source_slot >= slot - 1 && slot_first_transfer[slot - 1] >= 0);
    repeat (100) @(posedge clk);
    for (int round = 0; round < 5; round++) begin
      int element;
      element = draw_host(1024);
      waited_read(ADDR_CAL + 13'(4 * element), cal_now[element], $sformatf("CAL[%0d] in traffic", element),
                  0.1 + 0.2 * real'(round));
      waited_read(ADDR_BIN_STEP, {16'd0, bin_step_now}, "BIN_STEP in traffic", 0.2 * real'(round));
    end
    wait_slot_delivered(slot);
    check_slot_timing(slot, 1'b1);
    settle("after the waited reads");
  endtask

  // stopped_writes: both tables written while stopped, read back, and used by the next frame

  task automatic run_stopped_writes();
    int          slot;
    int          gap;
    logic [31:0] word;
    load_case(lp_cases_root, "stopped");
    if (!case_has_set1 || set1_frame != 1 || case_frames != 3)
      fail("the stopped case must hold three frames with set 1 from frame 1");
    reset_and_configure();
    set_enable(1'b1);
    slot = queue_frame(0, 0);
    wait (slot_first_transfer[slot] >= 0);
    repeat (300) @(posedge clk);
    set_enable(1'b0);
    wait_slot_delivered(slot);
    check_slot_timing(slot, 1'b1);
    settle("after frame 0");

    // Elements 0 to 511 one at a time with idle gaps, each read back at once
    progress("writing calibration words 0 to 511 singly with idle gaps while stopped");
    for (int i = 0; i < 512; i++) begin
      word = cal1[i][31:0];
      batch_clear();
      batch_add(1'b1, ADDR_CAL + 13'(4 * i), word);
      batch_add(1'b0, ADDR_CAL + 13'(4 * i), 32'd0);
      batch_run(1'b0);
      cal_now[i] = word;
      if (batch_response[0] != OKAY || batch_response[1] != OKAY || batch_read[1] !== word)
        fail($sformatf("CAL[%0d] written while stopped reads 0x%08h (responses %0d, %0d), expected 0x%08h", i,
                       batch_read[1], batch_response[0], batch_response[1], word));
      gap = (i % 8 == 0) ? 150 : draw_host(40);
      repeat (gap) @(posedge clk);
    end

    // Elements 512 to 1023 in bursts, zones singly with gaps, then the bin registers
    progress("writing calibration words 512 to 1023 in bursts, then zones and bins");
    batch_clear();
    for (int i = 512; i < 1024; i++) begin
      batch_add(1'b1, ADDR_CAL + 13'(4 * i), cal1[i][31:0], (i % 128 == 0) ? TRANS_NONSEQ : TRANS_SEQ, BURST_INCR);
      cal_now[i] = cal1[i][31:0];
    end
    batch_run(1'b0);
    for (int i = 0; i < batch_length; i++)
      if (batch_response[i] != OKAY)
        fail($sformatf("burst write to 0x%04h: response %0d", batch_address[i], batch_response[i]));
    for (int zone = 0; zone < 32; zone++) begin
      expect_write(ADDR_ZONE + 13'(4 * zone), zones1[zone][31:0]);
      zones_now[zone] = zones1[zone][23:0];
      repeat (draw_host(60)) @(posedge clk);
    end
    expect_write(ADDR_BIN_BASE, setup1[0][31:0]);
    expect_write(ADDR_BIN_STEP, setup1[1][31:0]);
    bin_base_now = setup1[0][15:0];
    bin_step_now = setup1[1][15:0];

    // Read everything back after a long idle
    repeat (1000) @(posedge clk);
    progress("reading both tables back");
    expect_cal_kept(0, 1024);
    expect_zones_kept();
    expect_registers("after the stopped writes");

    // The next two frames must use the new tables
    repeat (500) @(posedge clk);
    set_enable(1'b1);
    slot = queue_frame(1, 0);
    slot = queue_frame(2, 0);
    wait_slot_delivered(slot);
    check_slot_timing(slot - 1, 1'b1);
    check_slot_timing(slot, 1'b1);
    settle("after the frames of the new tables");
  endtask

  // Runs, one process each so that no generated function grows too large

  function automatic bit known_test(input string name);
    case (name)
      "shut_frame", "held_sample", "reset_stopped", "waited_read", "stopped_writes", "drain_backpressure":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if (!$value$plusargs("lp_cases=%s", lp_cases_root))
      lp_cases_root = "tests/cases/lp";
  end

  initial begin
    wait (run_go);
    if (test_name == "shut_frame") begin
      run_shut_frame();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "held_sample") begin
      run_held_sample();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "drain_backpressure") begin
      run_drain_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_stopped") begin
      run_reset_stopped();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "waited_read") begin
      run_waited_read();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "stopped_writes") begin
      run_stopped_writes();
      run_done = 1'b1;
    end
  end
