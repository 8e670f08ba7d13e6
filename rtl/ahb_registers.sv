// AHB-Lite registers and bridge

module ahb_registers #(
  parameter int ZONES = 64
) (
  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Sample clock side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        enable,
  output logic [15:0] bin_base,
  output logic [15:0] bin_step,
  input  logic [6:0]  zone_select,
  output logic [23:0] zone_word,

  // Calibration table port
  output logic        host_cal_request,
  output logic        host_cal_write,
  output logic [9:0]  host_cal_address,
  output logic [31:0] host_cal_write_data,
  input  logic        host_cal_done,
  input  logic [31:0] host_cal_read_data,
`ifdef FELDSPAR_164

  // Calibration saturation strobe
  input  logic        calibration_saturation,
`endif

  // Block events
  input  logic        frame_error,
  input  logic        busy,
  input  logic        frame_done,
  input  logic [4:0]  frame_exp
);

  logic        request;
  logic        request_write;
  logic [10:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic        bridge_busy;
  logic        bridge_ready;
  logic [31:0] read_data;

  logic        register_write;
  logic        zone_write;
  logic [6:0]  target_index;
  logic [23:0] write_data;
  logic [31:0] register_read_data;
  logic [23:0] zone_read_data;

  ahb_slave #(.ZONES(ZONES)) u_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .bridge_busy        (bridge_busy),
    .bridge_ready       (bridge_ready),
    .read_data          (read_data)
  );

  register_bridge u_bridge (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .acknowledge         (acknowledge),
    .busy                (bridge_busy),
    .ready               (bridge_ready),
    .read_data           (read_data),
    .register_write      (register_write),
    .zone_write          (zone_write),
    .target_index        (target_index),
    .write_data          (write_data),
    .register_read_data  (register_read_data),
    .zone_read_data      (zone_read_data),
    .host_cal_request    (host_cal_request),
    .host_cal_write      (host_cal_write),
    .host_cal_address    (host_cal_address),
    .host_cal_write_data (host_cal_write_data),
    .host_cal_done       (host_cal_done),
    .host_cal_read_data  (host_cal_read_data)
  );

  register_file #(.ZONES(ZONES)) u_registers (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (register_write),
    .index       (target_index[2:0]),
    .write_data  (write_data[15:0]),
`ifdef FELDSPAR_164
    .calibration_saturation (calibration_saturation),
`endif
    .read_data   (register_read_data),
    .busy        (busy),
    .frame_error (frame_error),
    .frame_done  (frame_done),
    .frame_exp   (frame_exp),
    .enable      (enable),
    .bin_base    (bin_base),
    .bin_step    (bin_step)
  );

  zone_table #(.ZONES(ZONES)) u_zones (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (zone_write),
    .host_index  (target_index),
    .write_data  (write_data),
    .host_word   (zone_read_data),
    .zone_select (zone_select),
    .zone_word   (zone_word)
  );

endmodule
