# Power window of every sign-off configuration, and its check against the bench's run

POWER_OUT := $(BUILD_ROOT)/power
# Each layout: its configuration and revision
POWER_LAYOUTS := feldspar_bf:base feldspar_bf:final feldspar_bf_eco1:base feldspar_bf_eco1:final \
  feldspar_bf_164:base feldspar_bf_164:final feldspar_bf_eco2:base feldspar_bf_eco2:final \
  feldspar_bf_lp:base feldspar_bf_lp:final
POWER_WINDOW = python3 scripts/power_window.py --sim "$(SIM_BUILD)" --threads $(THREADS) --out $(POWER_OUT)/window
# The bad input: the grade's configuration with to_ns one clk period late
POWER_BAD := $(POWER_OUT)/window-bad/feldspar_bf_164.toml

.PHONY: power-window check-power-window check-power-window-bad

# Derive the window of every layout from its workload run and print it
power-window: eco1-src grade-src eco2-src lp-src
	@for layout in $(POWER_LAYOUTS); do \
	  $(POWER_WINDOW) signoff/$${layout%%:*}.toml --rev $${layout##*:} || exit 1; \
	done

# Every configuration's power.from_ns and power.to_ns must equal its run's window
check-power-window: eco1-src grade-src eco2-src lp-src
	@failed=0; for layout in $(POWER_LAYOUTS); do \
	  $(POWER_WINDOW) signoff/$${layout%%:*}.toml --rev $${layout##*:} --check | grep -E "PASS|FAIL" || failed=$$((failed + 1)); \
	done; \
	echo "check-power-window: $$failed of $(words $(POWER_LAYOUTS)) layouts failed"; test $$failed -eq 0

# The check must refuse a window that ends one clk period after the last sample
check-power-window-bad: eco1-src grade-src
	@mkdir -p $(dir $(POWER_BAD))
	@awk '/^to_ns = / { $$3 = sprintf("%.3f", $$3 + 6.1035); changed = 1 } { print } END { exit !changed }' \
	  signoff/feldspar_bf_164.toml > $(POWER_BAD) || { echo "check-power-window-bad: no to_ns line to change"; exit 1; }
	@if $(POWER_WINDOW) $(POWER_BAD) --rev base --check --out $(POWER_OUT)/window-bad; then \
	  echo "check-power-window-bad: FAIL, a window one period late was accepted"; exit 1; \
	else echo "check-power-window-bad: PASS, the late window was refused"; fi

# Power of each layout by state (configuration, idle with CTRL.enable clear, idle enabled with no frame,
# streaming in the window), with sign-off's tool, corner and extraction, and activity from the routed netlist's
# runs; each layout's sign-off must have run first
POWER_STATES = python3 scripts/power_states.py --sim "$(SIM_BUILD)" --threads $(THREADS) --jobs $(POWER_JOBS) --out $(POWER_OUT) \
  --signoff-root $(POWER_SIGNOFF)
# Sign-off's output folders, whose typical extraction each layout's power takes
POWER_SIGNOFF ?= $(BUILD_ROOT)/signoff
POWER_JOBS ?= 4
.PHONY: power-states check-power-states-bad
power-states: $(addprefix power-states-,$(subst :,.,$(POWER_LAYOUTS)))
power-states-%: power-window
	$(POWER_STATES) signoff/$(word 1,$(subst ., ,$*)).toml --rev $(word 2,$(subst ., ,$*))

# The check must refuse an activity that leaves out every second net of the block
check-power-states-bad: power-window
	@if $(POWER_STATES) signoff/feldspar_bf_164.toml --rev base --states off --name bad-activity \
	  --def build/164-base/final/feldspar_bf.def --spef build/164-base/final/feldspar_bf.spef --drop-nets 2; then \
	  echo "check-power-states-bad: FAIL, an activity without half the nets was accepted"; exit 1; \
	else echo "check-power-states-bad: PASS, the activity without half the nets was refused"; fi

# SRAM clock-edge energy from counts of each edge's pin state, in each state, for the ECO 1 and grade layouts
SRAM_LAYOUTS := feldspar_bf_eco1.base feldspar_bf_eco1.final feldspar_bf_164.base feldspar_bf_164.final \
  feldspar_bf_lp.base feldspar_bf_lp.final
.PHONY: sram-energy
sram-energy: power-window
	@for layout in $(SRAM_LAYOUTS); do for state in stream config off; do \
	  python3 scripts/sram_energy.py signoff/$${layout%%.*}.toml --rev $${layout##*.} --sim "$(SIM_BUILD)" \
	    --threads $(THREADS) --out $(POWER_OUT) --state $$state | tail -n 1 || exit 1; \
	done; done

# The count must refuse a Liberty that gives no energy for the state of an edge without access
.PHONY: check-sram-energy-bad
check-sram-energy-bad: power-window
	@mkdir -p $(POWER_OUT)/sram-bad
	@sed 's/when : "!A_MEN \& !A_WEN \& A_REN";/when : "!A_MEN \& !A_WEN \& A_REN \& A_DLY";/' \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib > $(POWER_OUT)/sram-bad/sram.lib
	@if python3 scripts/sram_energy.py signoff/feldspar_bf_eco1.toml --rev base --sim "$(SIM_BUILD)" --out $(POWER_OUT) \
	  --liberty $(POWER_OUT)/sram-bad/sram.lib; then \
	  echo "check-sram-energy-bad: FAIL, a Liberty without an edge state was accepted"; exit 1; \
	else echo "check-sram-energy-bad: PASS, the Liberty without an edge state was refused"; fi

# Idle power of the low-power spin: each idle state at most the specification's 3.0 mW, with the configuration
# phase beside it
IDLE_LIMIT_MW := 3.0
IDLE_STATES := config,off,held,on
.PHONY: check-idle-power check-idle-power-bad
check-idle-power: power-window
	@set -o pipefail; for rev in base final; do \
	  $(POWER_STATES) signoff/feldspar_bf_lp.toml --rev $$rev --states $(IDLE_STATES) --idle-limit-mw $(IDLE_LIMIT_MW) \
	    | grep -E "power-states: .*(idle|config|FAIL)" || exit 1; \
	done

# The same limit must refuse the released ECO 1 base, whose clocks run while idle
check-idle-power-bad: power-window
	@set -o pipefail; if $(POWER_STATES) signoff/feldspar_bf_eco1.toml --rev base --states off --idle-limit-mw $(IDLE_LIMIT_MW) --name idle-bad \
	  | grep -E "idle|FAIL"; then \
	  echo "check-idle-power-bad: FAIL, the released layout's idle power passed the limit"; exit 1; \
	else echo "check-idle-power-bad: PASS, the released layout's idle power was refused"; fi

# The spin's SRAMs: their clock-edge energy counted in the window at most 11.95 mW in each revision
SRAM_LIMIT_MW := 11.95
.PHONY: check-sram-energy check-sram-energy-limit-bad
check-sram-energy: power-window
	@set -o pipefail; for rev in base final; do \
	  python3 scripts/sram_energy.py signoff/feldspar_bf_lp.toml --rev $$rev --sim "$(SIM_BUILD)" --threads $(THREADS) \
	    --out $(POWER_OUT) --state stream --limit-mw $(SRAM_LIMIT_MW) | tail -n 1 || exit 1; \
	done

# The same limit must refuse the released ECO 1 base, whose idle SRAMs keep A_REN or A_WEN high
check-sram-energy-limit-bad: power-window
	@set -o pipefail; if python3 scripts/sram_energy.py signoff/feldspar_bf_eco1.toml --rev base --sim "$(SIM_BUILD)" --threads $(THREADS) \
	  --out $(POWER_OUT) --state stream --limit-mw $(SRAM_LIMIT_MW) | tail -n 2; then \
	  echo "check-sram-energy-limit-bad: FAIL, the released SRAM energy passed the limit"; exit 1; \
	else echo "check-sram-energy-limit-bad: PASS, the released SRAM energy was refused"; fi
