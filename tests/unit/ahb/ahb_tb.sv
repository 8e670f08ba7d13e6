// AHB-Lite registers unit bench

`timescale 1ns/100fs

module ahb_tb;

  localparam int ZONES = 64;
  localparam int TIMEOUT_CYCLES = 400;
  localparam realtime HCLK_HALF = 10.0;
  localparam realtime CLK_HALF = 3.5903;

  // Transfer kinds for the bus driver
  localparam int KIND_IDLE = 0;
  localparam int KIND_BUSY = 1;
  localparam int KIND_OTHER = 2;
  localparam int KIND_OURS = 3;

  // Candidate states for the execution check
  localparam int PENDING = 0;
  localparam int MUST = 1;
  localparam int MAY = 2;

  typedef struct {
    int          id;
    int          kind;
    bit          write;
    logic [12:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    bit          legal;
  } transfer_t;

  typedef struct {
    int          id;
    int          state;
    bit          write;
    logic [10:0] word;
    logic [31:0] data;
    realtime     deadline;
  } candidate_t;

  typedef struct {
    bit          write;
    logic [10:0] word;
    logic [31:0] data;
    logic [31:0] expected;
    bit          expected_known;
    realtime     time_taken;
  } execution_t;

  logic        hclk = 1'b0;
  logic        clk = 1'b0;
  logic        hresetn;
  logic        rst_n;
  logic        scan_en = 1'b0;

  logic        hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'd3;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        enable;
  logic [15:0] bin_base;
  logic [15:0] bin_step;
  logic [6:0]  zone_select = '0;
  logic [23:0] zone_word;

  logic        host_cal_request;
  logic        host_cal_write;
  logic [9:0]  host_cal_address;
  logic [31:0] host_cal_write_data;
  logic        host_cal_done = 1'b0;
  logic [31:0] host_cal_read_data = '0;

  logic        frame_error;
  logic        frame_error_pulse = 1'b0;
  bit          error_with_clear = 1'b0;
  logic        busy = 1'b0;
  logic        frame_done = 1'b0;
  logic [4:0]  frame_exp = '0;

  int          errors = 0;
  int          next_id = 0;
  realtime     last_rst_fall = -1.0e9;
  realtime     last_rst_rise = -1.0e9;

  ahb_registers #(.ZONES(ZONES)) dut (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hmastlock           (hmastlock),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enable              (enable),
    .bin_base            (bin_base),
    .bin_step            (bin_step),
    .zone_select         (zone_select),
    .zone_word           (zone_word),
    .host_cal_request    (host_cal_request),
    .host_cal_write      (host_cal_write),
    .host_cal_address    (host_cal_address),
    .host_cal_write_data (host_cal_write_data),
    .host_cal_done       (host_cal_done),
    .host_cal_read_data  (host_cal_read_data),
    .frame_error         (frame_error),
    .busy                (busy),
    .frame_done          (frame_done),
    .frame_exp           (frame_exp)
  );

  // Raise a frame error in the cycle of a clear when asked
  assign frame_error = frame_error_pulse | (error_with_clear & dut.u_registers.clear_frame_error);

  function automatic void fail(string message);
    errors++;
    $error("%t: %s", $realtime, message);
  endfunction

  // Run both clocks, the clk phase drawn from the seed
  always #(HCLK_HALF) hclk = ~hclk;

  initial begin
    #($urandom_range(0, 7000) / 1000.0);
    forever #(CLK_HALF) clk = ~clk;
  end

  // Follow the resets for the error window
  always @(negedge rst_n) last_rst_fall = $realtime;
  always @(posedge rst_n) last_rst_rise = $realtime;

  // Register model

  logic        model_enable;
  bit          model_busy;
  bit          model_frame_error;
  logic [31:0] model_frame_count;
  logic [4:0]  model_last_exp;
  logic [15:0] model_bin_base;
  logic [15:0] model_bin_step;
  logic [23:0] model_zone [ZONES];
  bit          model_zone_known [ZONES];
  logic [31:0] cal_memory [1024];
  bit          cal_known [1024];

  execution_t  executions[$];
  int          execution_head = 0;
  int          cal_execution = -1;

  function automatic void reset_model();
    model_enable = 1'b0;
    model_busy = 1'b0;
    model_frame_error = 1'b0;
    model_frame_count = '0;
    model_last_exp = '0;
    model_bin_base = '0;
    model_bin_step = '0;
  endfunction

  function automatic bit register_word(logic [10:0] word);
    return word[10:8] == 3'b000;
  endfunction

  function automatic bit zone_word_of(logic [10:0] word);
    return word[10:8] == 3'b001;
  endfunction

  function automatic logic [31:0] register_value(logic [2:0] index);
    case (index)
      3'd0: return {31'd0, model_enable};
      3'd1: return {30'd0, model_frame_error, model_busy};
      3'd2: return model_frame_count;
      3'd3: return {27'd0, model_last_exp};
      3'd4: return {16'd0, model_bin_base};
      3'd5: return {16'd0, model_bin_step};
      3'd6: return 32'(ZONES);
      default: return 32'd0;
    endcase
  endfunction

  always @(negedge rst_n) reset_model();

  // Step the model on every clk edge and log each access the bridge makes
  always @(posedge clk) begin
    if (rst_n) begin
      execution_t execution;
      bit         clear;
      clear = 1'b0;
      // The bridge spends one cycle in ACCESS (state 1) per access it takes
      if (dut.u_bridge.state == 2'd1) begin
        execution.write = dut.u_bridge.access_write;
        execution.word = dut.u_bridge.access_address;
        execution.data = dut.u_bridge.access_data;
        execution.expected = 'x;
        execution.expected_known = 1'b0;
        execution.time_taken = $realtime;
        if (register_word(execution.word)) begin
          execution.expected = register_value(execution.word[2:0]);
          execution.expected_known = 1'b1;
        end else if (zone_word_of(execution.word)) begin
          execution.expected = {8'd0, model_zone[execution.word[6:0]]};
          execution.expected_known = model_zone_known[execution.word[6:0]];
        end
        executions.push_back(execution);
        if (execution.word[10]) begin
          cal_execution = executions.size() - 1;
        end
        if (execution.write && register_word(execution.word)) begin
          case (execution.word[2:0])
            3'd0: model_enable = execution.data[0];
            3'd1: clear = execution.data[1];
            3'd4: model_bin_base = execution.data[15:0];
            3'd5: model_bin_step = execution.data[15:0];
            default: ;
          endcase
        end
        if (execution.write && zone_word_of(execution.word)) begin
          model_zone[execution.word[6:0]] = execution.data[23:0];
          model_zone_known[execution.word[6:0]] = 1'b1;
        end
      end
      if (frame_error) begin
        model_frame_error = 1'b1;
      end else if (clear) begin
        model_frame_error = 1'b0;
      end
      if (frame_done) begin
        model_frame_count = model_frame_count + 1;
        model_last_exp = frame_exp;
      end
      model_busy = busy;
    end
  end

  // Compare the settings and the zone lookup in every cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (enable !== model_enable || bin_base !== model_bin_base || bin_step !== model_bin_step) begin
        fail($sformatf("settings %0b %h %h, model %0b %h %h", enable, bin_base, bin_step, model_enable, model_bin_base, model_bin_step));
      end
      if (zone_select >= ZONES) begin
        if (zone_word !== 24'd0) begin
          fail($sformatf("zone_word %h for zone %0d beyond the table", zone_word, zone_select));
        end
      end else if (model_zone_known[zone_select] && zone_word !== model_zone[zone_select]) begin
        fail($sformatf("zone_word %h for zone %0d, model %h", zone_word, zone_select, model_zone[zone_select]));
      end
    end
  end

  // Calibration port responder with random delays

  bit          cal_pending = 1'b0;
  int          cal_countdown;
  int          cal_long_delays = 0;
  bit          cal_write_held;
  logic [9:0]  cal_address_held;
  logic [31:0] cal_data_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_pending = 1'b0;
      host_cal_done <= 1'b0;
    end else begin
      host_cal_done <= 1'b0;
      host_cal_read_data <= $urandom;
      if (cal_pending) begin
        if (host_cal_write !== cal_write_held || host_cal_address !== cal_address_held || host_cal_write_data !== cal_data_held) begin
          fail("calibration request words changed before done");
        end
        if (host_cal_request) begin
          fail("calibration request while one is pending");
        end
        if (cal_countdown == 0) begin
          host_cal_done <= 1'b1;
          host_cal_read_data <= cal_memory[cal_address_held];
          if (!cal_write_held && cal_execution >= 0) begin
            executions[cal_execution].expected = cal_memory[cal_address_held];
            executions[cal_execution].expected_known = cal_known[cal_address_held];
          end
          if (cal_write_held) begin
            cal_memory[cal_address_held] = cal_data_held;
            cal_known[cal_address_held] = 1'b1;
          end
          cal_pending = 1'b0;
        end else begin
          cal_countdown--;
        end
      end else if (host_cal_request) begin
        cal_pending = 1'b1;
        cal_write_held = host_cal_write;
        cal_address_held = host_cal_address;
        cal_data_held = host_cal_write_data;
        cal_countdown = ($urandom_range(0, 9) == 0) ? $urandom_range(10, 40) : $urandom_range(0, 3);
        if (cal_countdown >= 10) begin
          cal_long_delays++;
        end
      end
    end
  end

  // Execution check: every answered access ran once, in order

  candidate_t  candidates[$];
  int          matched = 0;
  int          skipped = 0;

  function automatic bit same_access(execution_t execution, candidate_t candidate);
    if (execution.word !== candidate.word || execution.write !== candidate.write) begin
      return 1'b0;
    end
    return !candidate.write || execution.data === candidate.data;
  endfunction

  function automatic void set_candidate(int id, int state, realtime deadline = 1.0e18);
    foreach (candidates[i]) begin
      if (candidates[i].id == id) begin
        candidates[i].state = state;
        candidates[i].deadline = deadline;
      end
    end
  endfunction

  // Pair candidates with executions in order: every MUST takes one, a MAY
  // takes one or none, and no execution is left over
  candidate_t  window[$];
  int          pairing[$];

  function automatic bit pair_from(int c, int e);
    if (c == window.size()) begin
      return e == executions.size();
    end
    if (e < executions.size() && same_access(executions[e], window[c])) begin
      pairing[c] = e;
      if (pair_from(c + 1, e + 1)) begin
        return 1'b1;
      end
    end
    if (window[c].state != MUST) begin
      pairing[c] = -1;
      if (pair_from(c + 1, e)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Settle every access up to id against the executions logged so far
  function automatic void resolve(int id, bit check_read, logic [31:0] read_data);
    window.delete();
    pairing.delete();
    while (candidates.size() > 0 && candidates[0].id <= id) begin
      candidate_t candidate;
      candidate = candidates.pop_front();
      if (candidate.state == PENDING) begin
        fail($sformatf("access %0d unresolved when %0d ended", candidate.id, id));
        continue;
      end
      window.push_back(candidate);
      pairing.push_back(-1);
    end
    if (!pair_from(0, execution_head)) begin
      fail($sformatf("executions %0d to %0d do not pair with the accesses up to %0d", execution_head, executions.size() - 1, id));
      foreach (window[c]) begin
        $display("  access %0d: word %h write %0b data %h, %s", window[c].id, window[c].word, window[c].write, window[c].data, window[c].state == MUST ? "answered OKAY" : "cut or refused");
      end
      for (int e = execution_head; e < executions.size(); e++) begin
        $display("  execution %0d: word %h write %0b data %h", e, executions[e].word, executions[e].write, executions[e].data);
      end
      execution_head = executions.size();
      return;
    end
    foreach (window[c]) begin
      if (pairing[c] < 0) begin
        skipped++;
        continue;
      end
      matched++;
      if (executions[pairing[c]].time_taken > window[c].deadline) begin
        fail($sformatf("access %0d refused during a clk reset but executed after it (%t > %t)", window[c].id, executions[pairing[c]].time_taken, window[c].deadline));
      end
      if (window[c].id == id && check_read && !window[c].write && executions[pairing[c]].expected_known && read_data !== executions[pairing[c]].expected) begin
        fail($sformatf("access %0d read %h from word %h, expected %h", id, read_data, window[c].word, executions[pairing[c]].expected));
      end
    end
    execution_head = executions.size();
  endfunction

  // AHB-Lite master and a second slave on the same bus

  transfer_t   queue[$];
  bit          finished [int];
  bit          response_error [int];
  logic [31:0] response_data [int];
  int          response_waits [int];
  bit          was_cut [int];
  realtime     start_time [int];

  transfer_t   address_phase;
  bit          address_valid = 1'b0;
  transfer_t   data_phase;
  bit          data_valid = 1'b0;
  int          data_waits = 0;
  bit          error_first = 1'b0;
  int          other_waits = 0;
  int          gap_percent = 20;
  bit          bus_ours = 1'b0;
  bit          other_ready = 1'b1;

  // Change the bus's hready source only away from the hclk edge
  assign hready = bus_ours ? hreadyout : other_ready;

  function automatic bit legal_address(logic [12:0] address, logic [2:0] size);
    if (size != 3'd2 || address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (address < 13'h01c) begin
      return 1'b1;
    end
    if (address >= 13'h400 && address < 13'(13'h400 + 4 * ZONES)) begin
      return 1'b1;
    end
    return address >= 13'h1000;
  endfunction

  function automatic void finish_data_phase(bit error_response, logic [31:0] data);
    int id;
    bit reset_near;
    id = data_phase.id;
    finished[id] = 1'b1;
    response_error[id] = error_response;
    response_data[id] = data;
    response_waits[id] = data_waits;
    if (!data_phase.legal) begin
      if (!error_response) begin
        fail($sformatf("access %0d to %h size %0d answered OKAY", id, data_phase.address, data_phase.size));
      end
      return;
    end
    reset_near = (last_rst_rise < last_rst_fall) || (last_rst_rise >= start_time[id] - 400.0);
    if (error_response) begin
      if (!reset_near) begin
        fail($sformatf("access %0d to %h answered ERROR with no clk reset near", id, data_phase.address));
      end
      // A refused access may have run, but only before the reset that refused it
      set_candidate(id, MAY, last_rst_fall);
      resolve(id, 1'b0, '0);
    end else begin
      set_candidate(id, MUST);
      resolve(id, 1'b1, data);
    end
  endfunction

  task automatic drive_address();
    transfer_t next;
    int        draw;
    hsel = 1'b0;
    htrans = 2'b00;
    if (queue.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
      next = queue.pop_front();
    end else begin
      draw = $urandom_range(0, 3);
      next.id = -1;
      next.kind = (draw == 3) ? KIND_OTHER : (draw == 2) ? KIND_BUSY : KIND_IDLE;
      next.write = $urandom;
      next.address = $urandom;
      next.size = 3'd2;
      next.data = $urandom;
      next.legal = 1'b0;
    end
    address_phase = next;
    address_valid = 1'b1;
    haddr = next.address;
    hwrite = next.write;
    hsize = next.size;
    hburst = $urandom;
    hprot = $urandom;
    hmastlock = $urandom;
    case (next.kind)
      KIND_OURS: begin
        hsel = 1'b1;
        htrans = $urandom_range(0, 1) ? 2'b10 : 2'b11;
        start_time[next.id] = $realtime;
        if (next.legal) begin
          candidate_t candidate;
          candidate.id = next.id;
          candidate.state = PENDING;
          candidate.write = next.write;
          candidate.word = next.address[12:2];
          candidate.data = next.data;
          candidates.push_back(candidate);
        end
      end
      KIND_OTHER: begin
        hsel = 1'b0;
        htrans = 2'b10;
      end
      KIND_BUSY: begin
        hsel = 1'b1;
        htrans = 2'b01;
      end
      default: begin
        hsel = $urandom;
        htrans = 2'b00;
      end
    endcase
  endtask

  // Cut whatever is on the bus when hresetn is seen
  function automatic void cut_phases();
    if (data_valid && data_phase.kind == KIND_OURS && !finished.exists(data_phase.id)) begin
      was_cut[data_phase.id] = 1'b1;
      finished[data_phase.id] = 1'b1;
      if (data_phase.legal) begin
        set_candidate(data_phase.id, MAY);
      end
    end
    if (address_valid && address_phase.kind == KIND_OURS && !finished.exists(address_phase.id)) begin
      was_cut[address_phase.id] = 1'b1;
      finished[address_phase.id] = 1'b1;
      if (address_phase.legal) begin
        set_candidate(address_phase.id, MAY);
      end
    end
    data_valid = 1'b0;
    address_valid = 1'b0;
    other_waits = 0;
    error_first = 1'b0;
  endfunction

  initial begin : master
    forever begin
      bit sampled_ready;
      bit sampled_readyout;
      bit sampled_resp;
      logic [31:0] sampled_data;
      bit in_reset;
      @(posedge hclk);
      sampled_ready = hready;
      sampled_readyout = hreadyout;
      sampled_resp = hresp;
      sampled_data = hrdata;
      in_reset = !hresetn;
      if (in_reset) begin
        if (sampled_readyout !== 1'b1 || sampled_resp !== 1'b0) begin
          fail("AHB outputs not idle during hresetn");
        end
        cut_phases();
      end else begin
        // Check and end the data phase
        if (data_valid && data_phase.kind == KIND_OURS) begin
          if (sampled_resp && !sampled_readyout) begin
            if (error_first) begin
              fail("ERROR first cycle repeated");
            end
            error_first = 1'b1;
          end else if (sampled_resp && sampled_readyout) begin
            if (!error_first) begin
              fail("ERROR response without its first cycle");
            end
          end else if (!sampled_resp && error_first) begin
            fail("ERROR first cycle not followed by the second");
          end
        end else if (data_valid && data_phase.kind != KIND_OTHER && (!sampled_readyout || sampled_resp)) begin
          fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
        end
        if (data_valid && data_phase.kind == KIND_OTHER && other_waits > 0) begin
          other_waits--;
        end
        if (sampled_ready) begin
          if (data_valid && data_phase.kind == KIND_OURS) begin
            finish_data_phase(sampled_resp, sampled_data);
          end
          data_valid = address_valid;
          data_phase = address_phase;
          address_valid = 1'b0;
          data_waits = 0;
          error_first = 1'b0;
          if (data_valid && data_phase.kind == KIND_OTHER) begin
            other_waits = $urandom_range(0, 2);
          end
        end else begin
          data_waits++;
          if (data_waits > TIMEOUT_CYCLES) begin
            fail("data phase never ends");
            $fatal(1, "deadlock");
          end
        end
      end
      #1;
      bus_ours = data_valid && data_phase.kind == KIND_OURS;
      other_ready = (other_waits == 0);
      if (!hresetn) begin
        hsel = 1'b0;
        htrans = 2'b00;
      end else begin
        if (!address_valid) begin
          drive_address();
        end
        if (data_valid) begin
          hwdata = data_phase.write ? data_phase.data : $urandom;
        end
      end
    end
  end

  // Test steps

  function automatic int issue(bit write, logic [12:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    transfer_t transfer;
    transfer.id = next_id++;
    transfer.kind = KIND_OURS;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.data = data;
    transfer.legal = legal_address(address, size);
    queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic wait_for(int id);
    int cycles;
    cycles = 0;
    while (!finished.exists(id)) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 4 * TIMEOUT_CYCLES) begin
        $fatal(1, "access %0d never issued", id);
      end
    end
  endtask

  task automatic write_word(logic [12:0] address, logic [31:0] data);
    int id;
    id = issue(1'b1, address, data);
    wait_for(id);
    if (response_error[id] || was_cut.exists(id)) begin
      fail($sformatf("write to %h failed", address));
    end
  endtask

  task automatic read_word(logic [12:0] address, output logic [31:0] data);
    int id;
    id = issue(1'b0, address, '0);
    wait_for(id);
    if (response_error[id] || was_cut.exists(id)) begin
      fail($sformatf("read of %h failed", address));
    end
    data = response_data[id];
  endtask

  task automatic expect_word(logic [12:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected) begin
      fail($sformatf("read %h from %h, expected %h", data, address, expected));
    end
  endtask

  task automatic wait_idle();
    while (queue.size() > 0 || (address_valid && address_phase.kind == KIND_OURS) || (data_valid && data_phase.kind == KIND_OURS)) begin
      @(posedge hclk);
    end
    repeat (4) @(posedge hclk);
  endtask

  task automatic pulse_rst_n(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.3 rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn(int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.5 hresetn = 1'b1;
  endtask

  // Random traffic over the whole map, with a share of refused transfers
  function automatic void random_transfer();
    int          draw;
    logic [12:0] address;
    logic [2:0]  size;
    size = 3'd2;
    draw = $urandom_range(0, 99);
    if (draw < 25) begin
      address = 13'(4 * $urandom_range(0, 6));
    end else if (draw < 55) begin
      address = 13'(13'h400 + 4 * $urandom_range(0, ZONES - 1));
    end else if (draw < 85) begin
      address = 13'(13'h1000 + 4 * $urandom_range(0, 31));
    end else if (draw < 90) begin
      address = 13'(13'h01c + 4 * $urandom_range(0, 248));
    end else if (draw < 94) begin
      address = 13'(13'h400 + 4 * $urandom_range(ZONES, 767));
    end else if (draw < 97) begin
      address = 13'(4 * $urandom_range(0, 2047) + $urandom_range(1, 3));
    end else begin
      address = 13'(4 * $urandom_range(0, 6));
      size = 3'($urandom_range(3, 7) % 6);
    end
    void'(issue($urandom_range(0, 1), address, $urandom, size));
  endfunction

  // Random block events
  bit events_on = 1'b0;

  always @(posedge clk) begin
    #2;
    zone_select <= 7'($urandom_range(0, 127));
    if (events_on) begin
      frame_error_pulse <= ($urandom_range(0, 199) == 0);
      frame_done <= ($urandom_range(0, 99) == 0);
      frame_exp <= 5'($urandom_range(0, 10));
      busy <= ($urandom_range(0, 9) == 0) ? ~busy : busy;
    end
  end

  task automatic step(string name);
    $display("[%t] %s", $realtime, name);
  endtask

  initial begin : test_steps
    logic [31:0] data;
    int          id;
    int          waits_min;
    int          waits_max;
    int          exps[$];

    for (int n = 0; n < 1024; n++) begin
      cal_memory[n] = $urandom;
      cal_known[n] = 1'b0;
    end
    for (int z = 0; z < ZONES; z++) begin
      model_zone_known[z] = 1'b0;
    end
    reset_model();

    $timeformat(-9, 1, " ns", 12);
    step("reset both domains");
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0) begin
      fail("AHB outputs not idle in reset");
    end
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    @(posedge hclk);
    #0.5 hresetn = 1'b1;
    repeat (10) @(posedge hclk);
    if (enable !== 1'b0 || bin_base !== 16'd0 || bin_step !== 16'd0 || host_cal_request !== 1'b0) begin
      fail("clk outputs not at reset values");
    end

    step("register reset values");
    expect_word(13'h000, 32'd0);
    expect_word(13'h004, 32'd0);
    expect_word(13'h008, 32'd0);
    expect_word(13'h00c, 32'd0);
    expect_word(13'h010, 32'd0);
    expect_word(13'h014, 32'd0);
    expect_word(13'h018, 32'(ZONES));

    step("register writes, unused bits and read-only registers");
    write_word(13'h000, 32'hffff_ffff);
    expect_word(13'h000, 32'd1);
    write_word(13'h010, 32'hdead_abcd);
    expect_word(13'h010, 32'h0000_abcd);
    write_word(13'h014, 32'h1234_5678);
    expect_word(13'h014, 32'h0000_5678);
    write_word(13'h008, 32'hffff_ffff);
    write_word(13'h00c, 32'hffff_ffff);
    write_word(13'h018, 32'h0000_0001);
    write_word(13'h004, 32'hffff_fffd);
    expect_word(13'h008, 32'd0);
    expect_word(13'h00c, 32'd0);
    expect_word(13'h018, 32'(ZONES));
    expect_word(13'h004, 32'd0);
    write_word(13'h000, 32'h0000_0000);
    expect_word(13'h000, 32'd0);

    step("frame count, last exponent and busy");
    for (int n = 0; n < 5; n++) begin
      @(posedge clk);
      #2 frame_done = 1'b1;
      frame_exp = 5'(3 + n);
      @(posedge clk);
      #2 frame_done = 1'b0;
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end
    expect_word(13'h008, 32'd5);
    expect_word(13'h00c, 32'd7);
    @(posedge clk);
    #2 busy = 1'b1;
    expect_word(13'h004, 32'd1);
    @(posedge clk);
    #2 busy = 1'b0;
    expect_word(13'h004, 32'd0);

    step("frame error: sticky, W1C, set wins over clear");
    @(posedge clk);
    #2 frame_error_pulse = 1'b1;
    @(posedge clk);
    #2 frame_error_pulse = 1'b0;
    expect_word(13'h004, 32'd2);
    write_word(13'h004, 32'h0000_0001);
    expect_word(13'h004, 32'd2);
    write_word(13'h004, 32'h0000_0002);
    expect_word(13'h004, 32'd0);
    @(posedge clk);
    #2 frame_error_pulse = 1'b1;
    @(posedge clk);
    #2 frame_error_pulse = 1'b0;
    error_with_clear = 1'b1;
    write_word(13'h004, 32'h0000_0002);
    error_with_clear = 1'b0;
    expect_word(13'h004, 32'd2);
    write_word(13'h004, 32'h0000_0002);
    expect_word(13'h004, 32'd0);

    step("zone table: every word, host reads and frame lookups");
    for (int z = 0; z < ZONES; z++) begin
      write_word(13'(13'h400 + 4 * z), $urandom);
    end
    for (int z = ZONES - 1; z >= 0; z--) begin
      expect_word(13'(13'h400 + 4 * z), {8'd0, model_zone[z]});
    end

    step("calibration accesses with random delays");
    for (int n = 0; n < 60; n++) begin
      int element;
      element = $urandom_range(0, 1023);
      if ($urandom_range(0, 1)) begin
        write_word(13'(13'h1000 + 4 * element), $urandom);
      end else begin
        read_word(13'(13'h1000 + 4 * element), data);
        if (data !== cal_memory[element]) begin
          fail($sformatf("CAL[%0d] read %h, expected %h", element, data, cal_memory[element]));
        end
      end
    end

    step("every ERROR case");
    id = issue(1'b0, 13'h01c, '0);
    id = issue(1'b1, 13'h3fc, 32'h1);
    id = issue(1'b0, 13'(13'h400 + 4 * ZONES), '0);
    id = issue(1'b1, 13'(13'h400 + 4 * ZONES), 32'h5);
    id = issue(1'b0, 13'h7fc, '0);
    id = issue(1'b1, 13'hffc, 32'h7);
    id = issue(1'b0, 13'h001, '0);
    id = issue(1'b1, 13'h402, 32'h9);
    id = issue(1'b0, 13'h1003, '0);
    id = issue(1'b0, 13'h000, '0, 3'd0);
    id = issue(1'b1, 13'h010, 32'h3, 3'd1);
    id = issue(1'b0, 13'h1000, '0, 3'd3);
    id = issue(1'b1, 13'h400, 32'h4, 3'd4);
    wait_idle();
    for (int n = id - 12; n <= id; n++) begin
      if (!response_error[n] || response_waits[n] != 1) begin
        fail($sformatf("access %0d not refused with the two-cycle ERROR", n));
      end
    end
    expect_word(13'h010, 32'h0000_abcd);
    expect_word(13'h400, {8'd0, model_zone[0]});

    step("wait states of a mapped access");
    waits_min = 1000;
    waits_max = 0;
    for (int n = 0; n < 20; n++) begin
      id = issue(n % 2, 13'h014, $urandom);
      wait_for(id);
      waits_min = (response_waits[id] < waits_min) ? response_waits[id] : waits_min;
      waits_max = (response_waits[id] > waits_max) ? response_waits[id] : waits_max;
    end
    $display("  register access: hreadyout low for %0d to %0d hclk cycles", waits_min, waits_max);

    step("accesses while rst_n is held low get ERROR at once");
    rst_n = 1'b0;
    repeat (10) @(posedge hclk);
    for (int n = 0; n < 6; n++) begin
      id = issue(n % 2, 13'(4 * n), $urandom);
      wait_for(id);
      if (!response_error[id] || response_waits[id] != 1) begin
        fail($sformatf("access %0d during rst_n not refused at once", id));
      end
    end
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    id = issue(1'b0, 13'h000, '0);
    wait_for(id);
    $display("  access right after rst_n release: %s", response_error[id] ? "ERROR" : "OKAY");
    repeat (10) @(posedge hclk);
    expect_word(13'h010, 32'd0);
    expect_word(13'h000, 32'd0);
    expect_word(13'h404, {8'd0, model_zone[1]});

    step("hresetn pulses swept across one access");
    gap_percent = 0;
    for (int offset = 0; offset < 160; offset += 3) begin
      id = issue($urandom_range(0, 1), ($urandom_range(0, 1) ? 13'h010 : 13'(13'h1000 + 4 * $urandom_range(0, 1023))), $urandom);
      while (!(address_valid && address_phase.id == id)) begin
        @(posedge hclk);
      end
      #(offset * 1.0 + 0.37);
      pulse_hresetn(1 + (offset % 7 == 0 ? 3 : 0));
      id = issue($urandom_range(0, 1), 13'h010, $urandom);
      wait_for(id);
      if (response_error[id] || was_cut.exists(id)) begin
        fail($sformatf("first access %0d after hresetn failed", id));
      end
      wait_idle();
    end

    step("rst_n pulses swept across one access");
    for (int offset = 0; offset < 160; offset += 3) begin
      id = issue($urandom_range(0, 1), ($urandom_range(0, 1) ? 13'h400 : 13'(13'h1000 + 4 * $urandom_range(0, 1023))), $urandom);
      while (!(address_valid && address_phase.id == id)) begin
        @(posedge hclk);
      end
      #(offset * 1.0 + 0.41);
      pulse_rst_n((offset % 5 == 0) ? 6 : 1);
      id = issue($urandom_range(0, 1), 13'h010, $urandom);
      wait_for(id);
      wait_idle();
    end
    expect_word(13'h010, {16'd0, model_bin_base});

    step("both resets at once");
    for (int n = 0; n < 30; n++) begin
      id = issue($urandom_range(0, 1), 13'(13'h1000 + 4 * $urandom_range(0, 1023)), $urandom);
      repeat ($urandom_range(1, 8)) @(posedge hclk);
      #($urandom_range(0, 19000) / 1000.0);
      fork
        pulse_rst_n($urandom_range(1, 3));
        pulse_hresetn($urandom_range(1, 2));
      join
      id = issue($urandom_range(0, 1), 13'h014, $urandom);
      wait_for(id);
      wait_idle();
    end

    step("random traffic with random resets and block events");
    gap_percent = 20;
    events_on = 1'b1;
    fork
      begin
        for (int n = 0; n < 3000; n++) begin
          random_transfer();
          while (queue.size() > 4) begin
            @(posedge hclk);
          end
        end
        wait_idle();
      end
      begin
        repeat (40) begin
          #($urandom_range(500, 4000) * 1.0 + $urandom_range(0, 999) / 1000.0);
          case ($urandom_range(0, 3))
            0: pulse_rst_n(1);
            1: pulse_rst_n($urandom_range(2, 30));
            2: pulse_hresetn($urandom_range(1, 4));
            default: fork
              pulse_rst_n($urandom_range(1, 4));
              pulse_hresetn($urandom_range(1, 2));
            join
          endcase
        end
      end
    join
    events_on = 1'b0;
    busy = 1'b0;
    frame_error_pulse = 1'b0;
    frame_done = 1'b0;
    wait_idle();

    step("read back after the storm");
    for (int z = 0; z < ZONES; z++) begin
      read_word(13'(13'h400 + 4 * z), data);
    end
    for (int n = 0; n < 32; n++) begin
      read_word(13'(13'h1000 + 4 * n), data);
      if (cal_known[n] && data !== cal_memory[n]) begin
        fail($sformatf("CAL[%0d] read %h, expected %h", n, data, cal_memory[n]));
      end
    end
    for (int r = 0; r < 7; r++) begin
      read_word(13'(4 * r), data);
    end
    wait_idle();
    repeat (20) @(posedge clk);
    resolve(next_id, 1'b0, '0);
    if (execution_head != executions.size()) begin
      fail($sformatf("%0d executions match no access", executions.size() - execution_head));
    end

    $display("accesses %0d, executions %0d matched, %0d cut accesses not executed, %0d long calibration waits",
             next_id, matched, skipped, cal_long_delays);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
