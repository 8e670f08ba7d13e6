# Feldspar-BF compact derivative, base revision

# Streaming power outside the SRAMs in the workload's steady state: the low-power spin's bound, kept in the
# smaller slot (67.57 mW in the spin's base layout)
[[goal]]
figure = "power_outside_srams_base_mw"
value = "power_mw - macro_power_mw"
max = 68.2
