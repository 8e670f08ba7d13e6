// AHB-Lite slave, hclk half of the bridge

module ahb_slave #(
  parameter int ZONES = 64
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [12:0] haddr,
  // Bit 0 only tells SEQ from NONSEQ and BUSY from IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Bridge words held for the clk side
  output logic        request,
  output logic        request_write,
  output logic [10:0] request_address,
  output logic [31:0] request_write_data,

  // Bridge levels and read data from the clk side
  input  logic        acknowledge,
  input  logic        bridge_busy,
  input  logic        bridge_ready,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ACCESS,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic [1:0]  settle_count;
  logic        settled;
  logic [2:0]  request_age;
  logic        ready_trusted;

  logic        acknowledge_sync;
  logic        busy_sync;
  logic        ready_sync;

  logic        transfer;
  logic        register_hit;
  logic        zone_hit;
  logic        calibration_hit;
  logic        legal;
  logic        accept;
  logic        refuse;
  logic        start;
  logic        complete;
  logic        abort;

  logic        phase_clock;
  logic        held_clock;
  logic [10:0] phase_address;
  logic        phase_write;

  // Synchronize the clk side's levels
  sync_2ff #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk     (hclk),
    .reset_n (hresetn),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  // Keep busy and ready through hresetn, which leaves the clk side running
  sync_2ff #(.RESET_VALUE(1'b0)) u_busy_sync (
    .clk     (hclk),
    .reset_n (1'b1),
    .d       (bridge_busy),
    .q       (busy_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk     (hclk),
    .reset_n (1'b1),
    .d       (bridge_ready),
    .q       (ready_sync)
  );

  // Decode the address phase
  assign transfer        = hsel & hready & htrans[1];
  assign register_hit    = (haddr[12:10] == 3'b000) && (haddr[9:2] <= 8'd6);
  assign zone_hit        = (haddr[12:10] == 3'b001) && (32'(haddr[9:2]) < ZONES);
  assign calibration_hit = haddr[12];
  assign legal           = (hsize == 3'd2) && (haddr[1:0] == 2'b00) && (register_hit || zone_hit || calibration_hit);

  assign accept = hreadyout & transfer & legal & ready_sync;
  assign refuse = hreadyout & transfer & ~(legal & ready_sync);

  // Start no request for three cycles after hresetn. A request cut short by
  // the reset can still be taken by the clk side three clk cycles later, and
  // its busy needs two more hclk cycles to reach busy_sync.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = (settle_count == 2'd3);

  // Trust a low ready_sync only from the fifth cycle of a request. A clk reset
  // that ended just before the request arrived still shows low for up to four
  // cycles while the clk side carries the access out; later, low means the
  // request will not be taken.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_age <= 3'd0;
    end else if (start) begin
      request_age <= 3'd0;
    end else if (!ready_trusted) begin
      request_age <= request_age + 3'd1;
    end
  end

  assign ready_trusted = (request_age == 3'd5);

  // Sequence the data phase
  assign start    = (state == WAIT) & ready_sync & settled & ~busy_sync & ~acknowledge_sync;
  assign complete = (state == ACCESS) & acknowledge_sync;
  assign abort    = (((state == WAIT) & ~ready_sync) | ((state == ACCESS) & ~ready_sync & ready_trusted)) & ~complete;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        WAIT: begin
          if (abort) begin
            state <= ERROR_FIRST;
          end else if (start) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (complete) begin
            state <= IDLE;
          end else if (abort) begin
            state <= ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (accept) begin
            state <= WAIT;
          end else if (refuse) begin
            state <= ERROR_FIRST;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign hreadyout = (state == IDLE) | (state == ERROR_SECOND);
  assign hresp     = (state == ERROR_FIRST) | (state == ERROR_SECOND);

  // Raise the request level
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete | abort) begin
      request <= 1'b0;
    end
  end

  // Keep the address phase
  clock_gate u_phase_gate (
    .clk         (hclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    phase_address <= haddr[12:2];
    phase_write   <= hwrite;
  end

  // Load the held words as the request starts
  clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    request_address    <= phase_address;
    request_write      <= phase_write;
    request_write_data <= hwdata;
  end

  // Capture read data once acknowledged
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (complete && !request_write) begin
      hrdata <= read_data;
    end
  end

endmodule
