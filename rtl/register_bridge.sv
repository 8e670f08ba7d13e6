// Register bridge, clk half

module register_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Words held by the hclk side
  input  logic        request,
  input  logic        request_write,
  input  logic [10:0] request_address,
  input  logic [31:0] request_write_data,

  // Levels and read data for the hclk side
  output logic        acknowledge,
  output logic        busy,
  output logic        ready,
  output logic [31:0] read_data,

  // Register file and zone table
  output logic        register_write,
  output logic        zone_write,
  output logic [6:0]  target_index,
  output logic [23:0] write_data,
  input  logic [31:0] register_read_data,
  input  logic [23:0] zone_read_data,

  // Calibration table port of u_cal
  output logic        host_cal_request,
  output logic        host_cal_write,
  output logic [9:0]  host_cal_address,
  output logic [31:0] host_cal_write_data,
  input  logic        host_cal_done,
  input  logic [31:0] host_cal_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    CAL_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen_low;
  logic        take;
  logic        finish;
  logic        answer;

  logic        capture_clock;
  logic        read_clock;
  logic        access_write;
  logic [10:0] access_address;
  logic [31:0] access_data;
  logic        calibration_target;
  logic        zone_target;
  logic [31:0] selected_data;

  // Reset the request synchronizer to 1, so that a request left from before
  // rst_n reads high until the hclk side really drops it
  sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (request),
    .q       (request_sync)
  );

  // Report ready once the request is seen low after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!request_sync) begin
      ready <= 1'b1;
    end
  end

  // Capture the held words as the request is taken
  assign take = (state == IDLE) & ready & request_sync;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_write   <= request_write;
    access_address <= request_address;
    access_data    <= request_write_data;
  end

  assign calibration_target = access_address[10];
  assign zone_target        = (access_address[10:8] == 3'b001);

  // Acknowledge only a request that stayed up. One dropped during the access
  // was cut by hresetn, and its response is lost.
  assign finish = ((state == ACCESS) & ~calibration_target) | ((state == CAL_WAIT) & host_cal_done);
  assign answer = finish & request_sync & ~request_seen_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (calibration_target) begin
            state <= CAL_WAIT;
          end else if (answer) begin
            state <= DONE;
          end else begin
            state <= IDLE;
          end
        end
        CAL_WAIT: begin
          if (answer) begin
            state <= DONE;
          end else if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Note a request dropped during the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (take) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  // Drive busy and acknowledge from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      assert (!acknowledge || busy);
      assert (!host_cal_request || state == CAL_WAIT);
      if (take) begin
        busy <= 1'b1;
      end else if ((finish & ~answer) | ((state == DONE) & ~request_sync)) begin
        busy <= 1'b0;
      end
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Strobe the register file and zone table
  assign register_write = (state == ACCESS) & access_write & ~calibration_target & ~zone_target;
  assign zone_write     = (state == ACCESS) & access_write & zone_target;
  assign target_index   = access_address[6:0];
  assign write_data     = access_data[23:0];

  // Pulse the calibration request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_cal_request <= 1'b0;
    end else begin
      host_cal_request <= (state == ACCESS) & calibration_target;
    end
  end

  assign host_cal_write      = access_write;
  assign host_cal_address    = access_address[9:0];
  assign host_cal_write_data = access_data;

  // Hold the read data until the next access
  always_comb begin
    if (calibration_target) begin
      selected_data = host_cal_read_data;
    end else if (zone_target) begin
      selected_data = {8'd0, zone_read_data};
    end else begin
      selected_data = register_read_data;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (finish & ~access_write),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= selected_data;
  end

endmodule
