# Feldspar-BF compact derivative, final revision

# Streaming power outside the SRAMs in the workload's steady state: the low-power spin's bound, kept in the
# smaller slot (71.28 mW in the spin's final layout)
[[goal]]
figure = "power_outside_srams_final_mw"
value = "power_mw - macro_power_mw"
max = 72.3
