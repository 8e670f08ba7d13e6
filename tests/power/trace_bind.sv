// Binds the trace control into the top-level bench
bind feldspar_bf_tb trace_control u_trace_control ();
