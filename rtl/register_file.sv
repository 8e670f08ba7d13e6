// Control and status registers

module register_file #(
  parameter int ZONES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // Host access
  input  logic        write,
  input  logic [2:0]  index,
  input  logic [15:0] write_data,
  output logic [31:0] read_data,

`ifdef FELDSPAR_164
  // Calibration saturation strobe
  input  logic        calibration_saturation,

`endif
  // Block events
  input  logic        busy,
  input  logic        frame_error,
  input  logic        frame_done,
  input  logic [4:0]  frame_exp,

  // Settings
  output logic        enable,
  output logic [15:0] bin_base,
  output logic [15:0] bin_step
);

  localparam logic [2:0] CTRL        = 3'd0;
  localparam logic [2:0] STATUS      = 3'd1;
  localparam logic [2:0] FRAME_COUNT = 3'd2;
  localparam logic [2:0] LAST_EXP    = 3'd3;
  localparam logic [2:0] BIN_BASE    = 3'd4;
  localparam logic [2:0] BIN_STEP    = 3'd5;
  localparam logic [2:0] ZONE_COUNT  = 3'd6;

`ifdef FELDSPAR_164
  logic        status_calibration_saturation;
  logic        clear_calibration_saturation;
`endif
  logic        status_busy;
  logic        status_frame_error;
  logic        clear_frame_error;
  logic [31:0] frame_count;
  logic [4:0]  last_exp;

  // Write CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write && index == CTRL) begin
      enable <= write_data[0];
    end
  end

  // Register STATUS; a new frame error wins over its clear
  assign clear_frame_error = write && (index == STATUS) && write_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy        <= 1'b0;
      status_frame_error <= 1'b0;
    end else begin
      status_busy <= busy;
      if (frame_error) begin
        status_frame_error <= 1'b1;
      end else if (clear_frame_error) begin
        status_frame_error <= 1'b0;
      end
    end
  end

`ifdef FELDSPAR_164
  // Keep STATUS.calibration_saturation; a new saturation wins over its clear
  assign clear_calibration_saturation = write && (index == STATUS) && write_data[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_calibration_saturation <= 1'b0;
    end else if (calibration_saturation) begin
      status_calibration_saturation <= 1'b1;
    end else if (clear_calibration_saturation) begin
      status_calibration_saturation <= 1'b0;
    end
  end

`endif
  // Count frames and keep the last exponent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
      last_exp    <= 5'd0;
    end else if (frame_done) begin
      frame_count <= frame_count + 32'd1;
      last_exp    <= frame_exp;
    end
  end

  // Write BIN_BASE and BIN_STEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_base <= 16'd0;
      bin_step <= 16'd0;
    end else if (write) begin
      if (index == BIN_BASE) begin
        bin_base <= write_data;
      end
      if (index == BIN_STEP) begin
        bin_step <= write_data;
      end
    end
  end

  // Select the read word
  always_comb begin
    case (index)
      CTRL:        read_data = {31'd0, enable};
      STATUS:      read_data = {30'd0, status_frame_error, status_busy};
      FRAME_COUNT: read_data = frame_count;
      LAST_EXP:    read_data = {27'd0, last_exp};
      BIN_BASE:    read_data = {16'd0, bin_base};
      BIN_STEP:    read_data = {16'd0, bin_step};
      ZONE_COUNT:  read_data = 32'(ZONES);
      default:     read_data = 32'd0;
    endcase
`ifdef FELDSPAR_164
    // Show the calibration saturation in STATUS
    if (index == STATUS) begin
      read_data[2] = status_calibration_saturation;
    end
`endif
  end

endmodule
