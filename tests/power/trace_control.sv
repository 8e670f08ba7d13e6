// Feldspar-BF activity trace control for the project's own power runs (scripts/power_states.py)
//
// Bound into a bench beside the block (tests/power/trace_bind.sv). With +trace_file=PATH it records the
// block's activity from time 0 into PATH, in the format that the simulator's build chose; with
// +trace_stop_ns=T it ends the run at T ns. A window's activity is the difference of two runs stopped at its
// two edges, since the bench is deterministic.

module trace_control;

  string   trace_file;
  realtime stop_ns;

  initial begin
    if ($value$plusargs("trace_file=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(0, dut);
    end
    if ($value$plusargs("trace_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("TRACE stopped at %0.3f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
