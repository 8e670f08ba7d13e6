// Feldspar-BF beamformer top

module feldspar_bf #(
  parameter int ZONES = 32
) (
  // Clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Sample input
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_first,
  input  logic [7:0]  smp_bin,
  input  logic [6:0]  smp_zone,

  // Beam output
  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [15:0] beam_i,
  output logic [15:0] beam_q,
  output logic [4:0]  beam_exp,
  output logic        beam_first,
  output logic        beam_last,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata
);

  logic        reset_n;

  logic        enable;
  logic [15:0] bin_base;
  logic [15:0] bin_step;
  logic [6:0]  zone_select;
  logic [23:0] zone_word;

  logic        host_cal_request;
  logic        host_cal_write;
  logic [9:0]  host_cal_address;
  logic [31:0] host_cal_write_data;
  logic        host_cal_done;
  logic [31:0] host_cal_read_data;

  logic        elem_valid;
  logic        elem_first;
  logic [9:0]  elem_index;
  logic [7:0]  elem_bin;
  logic [6:0]  elem_zone;

  logic        cal_valid;
  logic [15:0] cal_i;
  logic [15:0] cal_q;
  logic        phase_valid;
  logic [15:0] phase_re;
  logic [15:0] phase_im;
  logic        pm_valid;
  logic [15:0] pm_i;
  logic [15:0] pm_q;

  logic        row_valid;
  logic [15:0] row_i;
  logic [15:0] row_q;
  logic        front_hold;

  logic        col_in_valid;
  logic [15:0] col_in_i;
  logic [15:0] col_in_q;
  logic        col_hold;
  logic        exp_push;
  logic [4:0]  exp_value;

  logic        col_valid;
  logic [15:0] col_i;
  logic [15:0] col_q;

  logic        frame_error;
  logic        frame_done;
  logic [4:0]  frame_exp;

`ifdef FELDSPAR_164
  logic        calibration_saturation;

`endif
  logic        busy_cal;
  logic        busy_phase;
  logic        busy_premult;
  logic        busy_row;
  logic        busy_corner;
  logic        busy_col;
  logic        busy_out;
  logic        busy;

  // Sample clock reset
  reset_sync u_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (reset_n)
  );

  // Chains are stitched in layout
  assign scan_out = 8'd0;

  calibration_input u_cal (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .smp_valid           (smp_valid),
    .smp_ready           (smp_ready),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .smp_first           (smp_first),
    .smp_bin             (smp_bin),
    .smp_zone            (smp_zone),
    .enable              (enable),
    .hold                (front_hold),
    .elem_valid          (elem_valid),
    .elem_first          (elem_first),
    .elem_index          (elem_index),
    .elem_bin            (elem_bin),
    .elem_zone           (elem_zone),
    .cal_valid           (cal_valid),
    .cal_i               (cal_i),
    .cal_q               (cal_q),
    .frame_error         (frame_error),
    .host_cal_request    (host_cal_request),
    .host_cal_write      (host_cal_write),
    .host_cal_address    (host_cal_address),
    .host_cal_write_data (host_cal_write_data),
    .host_cal_done       (host_cal_done),
    .host_cal_read_data  (host_cal_read_data),
`ifdef FELDSPAR_164
    .saturation          (calibration_saturation),
`endif
    .busy                (busy_cal)
  );

  phase_generator u_phase (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .hold        (front_hold),
    .elem_valid  (elem_valid),
    .elem_first  (elem_first),
    .elem_index  (elem_index),
    .elem_bin    (elem_bin),
    .elem_zone   (elem_zone),
    .bin_base    (bin_base),
    .bin_step    (bin_step),
    .zone_select (zone_select),
    .zone_word   (zone_word),
    .phase_valid (phase_valid),
    .phase_re    (phase_re),
    .phase_im    (phase_im),
    .busy        (busy_phase)
  );

  premultiplier u_premult (
    .clk         (clk),
    .rst_n       (reset_n),
    .hold        (front_hold),
    .cal_valid   (cal_valid),
    .cal_i       (cal_i),
    .cal_q       (cal_q),
    .phase_valid (phase_valid),
    .phase_re    (phase_re),
    .phase_im    (phase_im),
    .out_valid   (pm_valid),
    .out_i       (pm_i),
    .out_q       (pm_q),
    .busy        (busy_premult)
  );

  fft32_dif u_row_fft (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .hold      (front_hold),
    .in_valid  (pm_valid),
    .in_i      (pm_i),
    .in_q      (pm_q),
    .out_valid (row_valid),
    .out_i     (row_i),
    .out_q     (row_q),
    .busy      (busy_row)
  );

  corner_turn u_corner_turn (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (row_valid),
    .in_i       (row_i),
    .in_q       (row_q),
    .front_hold (front_hold),
    .col_hold   (col_hold),
    .out_valid  (col_in_valid),
    .out_i      (col_in_i),
    .out_q      (col_in_q),
    .exp_push   (exp_push),
    .exp_value  (exp_value),
    .busy       (busy_corner)
  );

  fft32_dit u_col_fft (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .hold      (col_hold),
    .in_valid  (col_in_valid),
    .in_i      (col_in_i),
    .in_q      (col_in_q),
    .out_valid (col_valid),
    .out_i     (col_i),
    .out_q     (col_q),
    .busy      (busy_col)
  );

  beam_output u_beam_out (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (col_valid),
    .in_i       (col_i),
    .in_q       (col_q),
    .exp_push   (exp_push),
    .exp_value  (exp_value),
    .col_hold   (col_hold),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
    .beam_i     (beam_i),
    .beam_q     (beam_q),
    .beam_exp   (beam_exp),
    .beam_first (beam_first),
    .beam_last  (beam_last),
    .frame_done (frame_done),
    .frame_exp  (frame_exp),
    .busy       (busy_out)
  );

  // Block busy for STATUS
  assign busy = busy_cal | busy_phase | busy_premult | busy_row | busy_corner | busy_col | busy_out;

  ahb_registers #(.ZONES(ZONES)) u_ahb (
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
    .rst_n               (reset_n),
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
`ifdef FELDSPAR_164
    .calibration_saturation (calibration_saturation),
`endif
    .host_cal_done       (host_cal_done),
    .host_cal_read_data  (host_cal_read_data),
    .frame_error         (frame_error),
    .busy                (busy),
    .frame_done          (frame_done),
    .frame_exp           (frame_exp)
  );

endmodule
