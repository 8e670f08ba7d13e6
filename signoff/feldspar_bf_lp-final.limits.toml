# Feldspar-BF low-power spin, final revision

# Streaming power outside the SRAMs in the workload's steady state: 75.01 mW released (ECO 1 final),
# 71.26 mW reachable with the smaller clock buffers and the register file's gates, plus the clock
# trial's half range (0.35 mW) and the layout noise (0.7 mW)
[[goal]]
figure = "power_outside_srams_final_mw"
value = "power_mw - macro_power_mw"
max = 72.3
