# Feldspar-BF low-power spin, base revision

# Streaming power outside the SRAMs in the workload's steady state: 71.90 mW released (ECO 1 base),
# 67.15 mW reachable with the smaller clock buffers and the register file's gates, plus the clock
# trial's half range (0.35 mW) and the layout noise (0.7 mW)
[[goal]]
figure = "power_outside_srams_base_mw"
value = "power_mw - macro_power_mw"
max = 68.2
