# Feldspar-BF ECO 2 sign-off: the final revision's extra bench

# The bench allows twelve runs, so the enable run makes room for the unfocused frame run and goes on here,
# where it counts for mutants and coverage
[[extra_bench]]
top = "feldspar_bf_tb"
files = ["build/eco2/src/tb/feldspar_bf_tb.sv"]
inc = ["build/eco2/src/tb"]
defines = ["FELDSPAR_164", "FELDSPAR_FINAL"]
timescale = "1ns/1ps"
plusargs = ["+test=enable +period_ns=6.1035 +cases=build/eco2/src/tests/cases"]

# The framing bench, which clears CTRL.enable in an open frame and in the zero fill before an early first sample's frame opens
[[extra_bench]]
top = "framing_tb"
files = ["build/eco2/src/tests/framing/framing_tb.sv"]
inc = ["build/eco2/src/tests/framing"]
defines = ["FELDSPAR_164", "FELDSPAR_FINAL", "FRAMING_REVISION_final"]
timescale = "1ns/1ps"
plusargs = ["+test=stop_short +period_ns=6.1035 +cases=build/eco2/src/tests/cases", "+test=stop_opened +period_ns=6.1035 +cases=build/eco2/src/tests/cases"]
