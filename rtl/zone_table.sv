// Focus-zone coefficient table

module zone_table #(
  parameter int ZONES = 64
) (
  input  logic        clk,
  input  logic        scan_en,

  // Host access
  input  logic        write,
  input  logic [6:0]  host_index,
  input  logic [23:0] write_data,
  output logic [23:0] host_word,

  // Frame lookup
  input  logic [6:0]  zone_select,
  output logic [23:0] zone_word
);

  logic [ZONES-1:0][23:0] words;

  // Load each word through its own clock gate
  for (genvar z = 0; z < ZONES; z++) begin : g_word
    logic        word_clock;
    logic [23:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && host_index == 7'(z)),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= write_data;
    end

    assign words[z] = word;
  end

  // Read for the frame, 0 beyond the table
  always_comb begin
    zone_word = 24'd0;
    for (int z = 0; z < ZONES; z++) begin
      zone_word = zone_word | (words[z] & {24{zone_select == 7'(z)}});
    end
  end

  // Read for the host
  always_comb begin
    host_word = 24'd0;
    for (int z = 0; z < ZONES; z++) begin
      host_word = host_word | (words[z] & {24{host_index == 7'(z)}});
    end
  end

endmodule
