# Simulator build with Verilator's options, for runs that repeat sign-off's bench and netlist runs
# (scripts/power.mk). Kept apart from tools.mk, whose content every layout stage hashes.
SIM_BUILD := poppy verilate
