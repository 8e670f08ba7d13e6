// Feldspar-BF power window probe
//
// Bound into the top-level bench beside the block (tests/power/window_bind.sv), it watches the block's
// ports only and prints, when the run ends, the times that bound the phases of the run:
//   reset_release_ns   first clk edge with both resets high, after both were low
//   enable_ns          hclk edge that ends the data phase of the first write of CTRL with bit 0 set
//   first_sample_ns    clk edge that takes the first sample (smp_valid and smp_ready)
//   first_beam_ns      clk edge that takes the first beam of the first frame (beam_valid, beam_ready, beam_first)
//   last_sample_ns     clk edge that takes the last sample of the run
//   last_beam_ns       clk edge that takes the last beam of the run
// and, in the window from first_beam_ns to last_sample_ns with both edges' handshakes counted, the clk
// cycles between the two edges, the samples, beams, frames opened (first samples) and frames closed (last
// beams). It drives nothing and changes no bench behaviour.

module window_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        hclk,
  input logic        hresetn,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic        smp_first,
  input logic        beam_valid,
  input logic        beam_ready,
  input logic        beam_first,
  input logic        beam_last,
  input logic        hsel,
  input logic [12:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [31:0] hwdata,
  input logic        hready
);

  realtime reset_release_ns;
  realtime enable_ns;
  realtime first_sample_ns;
  realtime first_beam_ns;
  realtime last_sample_ns;
  realtime last_beam_ns;
  bit      seen_reset;
  bit      released;
  bit      enabled;
  bit      sampled;
  bit      beamed;
  bit      ctrl_write;
  longint  cycles_total;
  longint  first_beam_cycle;
  longint  last_sample_cycle;
  longint  samples_at_first_beam;
  longint  beams_at_first_beam;
  longint  opened_at_first_beam;
  longint  closed_at_first_beam;
  longint  samples_at_last_sample;
  longint  beams_at_last_sample;
  longint  opened_at_last_sample;
  longint  closed_at_last_sample;
  longint  frames_closed_total;
  longint  samples_total;
  longint  beams_total;
  longint  frames_total;

  initial begin
    seen_reset = 1'b0;
    released = 1'b0;
    enabled = 1'b0;
    sampled = 1'b0;
    beamed = 1'b0;
    ctrl_write = 1'b0;
    cycles_total = 0;
    samples_total = 0;
    beams_total = 0;
    frames_total = 0;
    frames_closed_total = 0;
    samples_at_first_beam = 0;
    beams_at_first_beam = 0;
    opened_at_first_beam = 0;
    closed_at_first_beam = 0;
    samples_at_last_sample = 0;
    beams_at_last_sample = 0;
    opened_at_last_sample = 0;
    closed_at_last_sample = 0;
    reset_release_ns = 0.0;
    enable_ns = 0.0;
    first_sample_ns = 0.0;
    first_beam_ns = 0.0;
    last_sample_ns = 0.0;
    last_beam_ns = 0.0;
    first_beam_cycle = 0;
    last_sample_cycle = 0;
  end

  // Sample clock: resets, samples and beams. The window's counts are taken at each sample, so that they
  // stop at the last one.
  always @(posedge clk) begin
    longint samples_next;
    longint beams_next;
    longint opened_next;
    longint closed_next;
    bit     beamed_next;
    samples_next = samples_total;
    beams_next = beams_total;
    opened_next = frames_total;
    closed_next = frames_closed_total;
    beamed_next = beamed;
    cycles_total <= cycles_total + 1;
    if (rst_n !== 1'b1 || hresetn !== 1'b1)
      seen_reset <= 1'b1;
    else if (seen_reset && !released) begin
      released <= 1'b1;
      reset_release_ns <= $realtime;
    end
    if (beam_valid === 1'b1 && beam_ready === 1'b1) begin
      beams_next = beams_total + 1;
      last_beam_ns <= $realtime;
      if (beam_last === 1'b1)
        closed_next = frames_closed_total + 1;
      if (!beamed && beam_first === 1'b1) begin
        beamed_next = 1'b1;
        first_beam_ns <= $realtime;
        first_beam_cycle <= cycles_total;
        beams_at_first_beam <= beams_total;
        samples_at_first_beam <= samples_total;
        opened_at_first_beam <= frames_total;
        closed_at_first_beam <= frames_closed_total;
      end
    end
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      samples_next = samples_total + 1;
      if (smp_first === 1'b1)
        opened_next = frames_total + 1;
      last_sample_ns <= $realtime;
      last_sample_cycle <= cycles_total;
      if (!sampled) begin
        sampled <= 1'b1;
        first_sample_ns <= $realtime;
      end
      if (beamed_next) begin
        samples_at_last_sample <= samples_next;
        beams_at_last_sample <= beams_next;
        opened_at_last_sample <= opened_next;
        closed_at_last_sample <= closed_next;
      end
    end
    samples_total <= samples_next;
    beams_total <= beams_next;
    frames_total <= opened_next;
    frames_closed_total <= closed_next;
    beamed <= beamed_next;
  end

  // AHB clock: the data phase of the first CTRL write that sets bit 0
  always @(posedge hclk) begin
    if (hready === 1'b1) begin
      if (ctrl_write && !enabled && hwdata[0] === 1'b1) begin
        enabled <= 1'b1;
        enable_ns <= $realtime;
      end
      ctrl_write <= hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1 && haddr === 13'h000;
    end
  end

  final begin
    $display("WINDOW reset_release_ns %0.3f", reset_release_ns);
    $display("WINDOW enable_ns %0.3f", enable_ns);
    $display("WINDOW first_sample_ns %0.3f", first_sample_ns);
    $display("WINDOW first_beam_ns %0.3f", first_beam_ns);
    $display("WINDOW last_sample_ns %0.3f", last_sample_ns);
    $display("WINDOW last_beam_ns %0.3f", last_beam_ns);
    $display("WINDOW end_ns %0.3f", $realtime);
    $display("WINDOW window_cycles %0d", last_sample_cycle - first_beam_cycle);
    $display("WINDOW window_samples %0d", samples_at_last_sample - samples_at_first_beam);
    $display("WINDOW window_beams %0d", beams_at_last_sample - beams_at_first_beam);
    $display("WINDOW window_frames_opened %0d", opened_at_last_sample - opened_at_first_beam);
    $display("WINDOW window_frames_closed %0d", closed_at_last_sample - closed_at_first_beam);
    $display("WINDOW run_cycles %0d", cycles_total);
    $display("WINDOW run_samples %0d", samples_total);
    $display("WINDOW run_beams %0d", beams_total);
    $display("WINDOW run_frames %0d", frames_total);
    $display("WINDOW seen reset %0d released %0d enabled %0d sampled %0d beamed %0d", seen_reset, released,
             enabled, sampled, beamed);
  end

endmodule
