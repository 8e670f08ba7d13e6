# Project checks

CHECKS := $(BUILD)/checks
CHECK_LIMIT ?= 900
FLOW_DIR ?= $(BUILD)
FINAL_DIR ?= $(FLOW_DIR)/final

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_VERILOG := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_VERILOG := +define+FUNCTIONAL $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
CLOCK_GATE_MODEL := tb/models/sg13g2_slgcp_1.v
CHECK_RTL = $(RTL)

# The routed netlist once the flow writes it, the stitched one until then
FINAL_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/feldspar_bf.v) $(FLOW_DIR)/scan_stitch.v)
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.tsv
XPROP_NETLIST ?= $(FINAL_NETLIST)
LATENCY_DEF ?= $(FINAL_DIR)/feldspar_bf.def
LATENCY_SPEF ?= $(FINAL_DIR)/feldspar_bf_slow.spef
LATENCY_LIMIT ?= 3.0
# The spin also holds each SRAM clock pin's lead on the registers within the tree's aim (flow/settings.tcl)
LATENCY_SRAM_LEAD ?= $(if $(filter lp,$(GRADE)),0.0 0.4)
UTILIZATION_DEF ?= $(FLOW_DIR)/scan_stitch.def
# The grade's area before repair includes its spare cells
UTILIZATION_SWAP_DEF ?= $(FLOW_DIR)/$(if $(GRADE),spares,scan_swap).def

# Cell area of a netlist before placement, as a shell expansion for a check's variables
cell_area = $$(UTILIZATION_AREA_ONLY=1 UTILIZATION_DEF=$(1) openroad -no_splash -exit scripts/check_utilization.tcl 2>/dev/null | sed -n 's/^cell area \([0-9]*\) um2.*/\1/p')

.PHONY: checks check-scan check-scan-bad check-xprop check-xprop-bad check-clock-latency check-clock-latency-bad \
  check-utilization check-utilization-bad

checks: check-scan check-scan-bad check-xprop check-xprop-bad check-utilization check-utilization-bad \
  check-clock-latency check-clock-latency-bad $(if $(GRADE),check-dropin check-dropin-bad) \
  $(if $(filter final,$(SIGNOFF_REV)),check-match check-match-bad)

# Run a bench in the simulator: name, top, files and plusargs, verdict word.
# It passes only on a zero exit and the bench's own PASS line, so a crash, a time-out or a missing file fails.
define run_bench
	@mkdir -p $(CHECKS)
	@if [ -z "$(SIM_CHECK)" ]; then echo "$(1): SIM_CHECK is not set; include tools/tools.mk"; exit 1; fi
	@echo "$(1): simulating, log in $(CHECKS)/$(1).log"
	@timeout $(CHECK_LIMIT) $(call SIM_CHECK,$(2)) $(3) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(scan|xprop):' $(CHECKS)/$(1).log | head -n 40; \
	if [ $$status -eq 0 ] && grep -qx '$(4) PASS' $(CHECKS)/$(1).log && ! grep -q '$(4) FAIL' $(CHECKS)/$(1).log; then \
	  echo "$(1): passed"; \
	else \
	  echo "$(1): FAILED (exit $$status)"; tail -n 5 $(CHECKS)/$(1).log; exit 1; \
	fi
endef

# Run a bench that must fail: name, top, files and plusargs, verdict word
define expect_bench_failure
	@mkdir -p $(CHECKS)
	@echo "$(1): simulating a bad input, log in $(CHECKS)/$(1).log"
	@timeout $(CHECK_LIMIT) $(call SIM_CHECK,$(2)) $(3) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(scan|xprop):' $(CHECKS)/$(1).log | head -n 12; \
	if [ $$status -ne 0 ] && grep -qx '$(4) FAIL' $(CHECKS)/$(1).log; then \
	  echo "$(1): the bench refused the bad input, as it must"; \
	else \
	  echo "$(1): FAILED, the bench did not refuse the bad input (exit $$status)"; tail -n 5 $(CHECKS)/$(1).log; exit 1; \
	fi
endef

# Cell models from the kit's Liberty; the clock gate, which these leave out, comes from the bench's model
$(CHECKS)/liberty_cells.v: $(CELL_LIBERTY)
	@mkdir -p $(CHECKS)
	@echo "scan: writing cell models from $(CELL_LIBERTY)"
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $@.part" > $(CHECKS)/liberty_cells.log 2>&1
	mv $@.part $@

SCAN_FILES = $(CHECKS)/liberty_cells.v $(CLOCK_GATE_MODEL) $(SRAM_VERILOG) $(1) tests/scan/scan_shift_tb.sv

# Chain lengths from the flow's stitching report, as plusargs
scan_lengths = $$(awk -F'\t' 'NR > 1 { count[$$1]++ } END { for (k in count) printf "+length%s=%d ", k, count[k] }' $(SCAN_CHAINS))

# Flush a pattern through every scan chain of the netlist
check-scan: $(CHECKS)/liberty_cells.v
	@echo "scan: netlist $(SCAN_NETLIST), chains from $(SCAN_CHAINS)"
	@test -f $(SCAN_NETLIST) || { echo "scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "scan: no chain report $(SCAN_CHAINS)"; exit 1; }
	$(call run_bench,scan,scan_shift_tb,$(call SCAN_FILES,$(SCAN_NETLIST)) $(scan_lengths),SCAN)

# The same flush must refuse a netlist copy with the scan inputs of two flops of chain 3 swapped
check-scan-bad: $(CHECKS)/liberty_cells.v
	@test -f $(SCAN_NETLIST) || { echo "scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "scan: no chain report $(SCAN_CHAINS)"; exit 1; }
	python3 tests/scan/swap_scan_inputs.py $(SCAN_NETLIST) $(SCAN_CHAINS) 3 100 500 $(CHECKS)/scan_swapped.v
	$(call expect_bench_failure,scan_bad,scan_shift_tb,$(call SCAN_FILES,$(CHECKS)/scan_swapped.v) $(scan_lengths),SCAN)

XPROP_RTL_FILES = $(foreach name,$(REV_DEFINES),+define+$(name)=1) $(CLOCK_GATE_MODEL) $(SRAM_VERILOG) $(1) tests/xprop/xprop_tb.sv
XPROP_NETLIST_FILES = $(CELL_VERILOG) $(SRAM_VERILOG) $(1) tests/xprop/xprop_tb.sv

# No control output unknown after reset, in the RTL and in the netlist
check-xprop:
	@echo "xprop: RTL, then netlist $(XPROP_NETLIST)"
	@test -f $(XPROP_NETLIST) || { echo "xprop: no netlist $(XPROP_NETLIST)"; exit 1; }
	$(call run_bench,xprop_rtl,xprop_tb,$(call XPROP_RTL_FILES,$(CHECK_RTL)),XPROP)
	$(call run_bench,xprop_netlist,xprop_tb,$(call XPROP_NETLIST_FILES,$(XPROP_NETLIST)),XPROP)

# The same runs must refuse copies in which the beam_valid flop has no reset
XPROP_BAD_RTL := $(CHECKS)/xprop_bad_rtl
check-xprop-bad:
	@test -f $(XPROP_NETLIST) || { echo "xprop: no netlist $(XPROP_NETLIST)"; exit 1; }
	rm -rf $(XPROP_BAD_RTL)
	mkdir -p $(XPROP_BAD_RTL)
	cp $(CHECK_RTL) $(XPROP_BAD_RTL)/
	sed -i '/^ *beam_valid <= 1.b0;$$/d' $(XPROP_BAD_RTL)/beam_output.sv
	@if cmp -s rtl/beam_output.sv $(XPROP_BAD_RTL)/beam_output.sv; then echo "xprop: the RTL copy kept its reset"; exit 1; fi
	$(call expect_bench_failure,xprop_rtl_bad,xprop_tb,$(call XPROP_RTL_FILES,$(addprefix $(XPROP_BAD_RTL)/,$(notdir $(CHECK_RTL)))),XPROP)
	python3 tests/xprop/tie_reset_off.py $(XPROP_NETLIST) u_beam_out.beam_valid $(CHECKS)/xprop_bad_netlist.v
	$(call expect_bench_failure,xprop_netlist_bad,xprop_tb,$(call XPROP_NETLIST_FILES,$(CHECKS)/xprop_bad_netlist.v),XPROP)

# Run a layout check script: name, script, variables; pass on a zero exit and its closing line
define run_layout_check
	@mkdir -p $(CHECKS)
	@echo "$(1): running $(2), log in $(CHECKS)/$(1).log"
	@$(3) timeout $(CHECK_LIMIT) openroad -no_splash -exit $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -vE '^\[INFO|^OpenROAD|^Features|^This program|^Copyright|^license|^$$' $(CHECKS)/$(1).log | head -n 40; \
	if [ $$status -eq 0 ] && grep -q 'check passed$$' $(CHECKS)/$(1).log && ! grep -q '^FAIL' $(CHECKS)/$(1).log; then \
	  echo "$(1): passed"; \
	else \
	  echo "$(1): FAILED (exit $$status)"; exit 1; \
	fi
endef

# Run a layout check script that must fail with a given line: name, script, variables, start of that line
define expect_layout_failure
	@mkdir -p $(CHECKS)
	@echo "$(1): running $(2) on a bad input, log in $(CHECKS)/$(1).log"
	@$(3) timeout $(CHECK_LIMIT) openroad -no_splash -exit $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|Checking|region|whole|clk|hclk)' $(CHECKS)/$(1).log | head -n 20; \
	if [ $$status -ne 0 ] && grep -q '^$(4)' $(CHECKS)/$(1).log; then \
	  echo "$(1): the check refused the bad input, as it must"; \
	else \
	  echo "$(1): FAILED, the check did not refuse the bad input (exit $$status)"; exit 1; \
	fi
endef

# Worst clock insertion delay of clk and hclk on the routed layout
check-clock-latency:
	$(call run_layout_check,clock_latency,scripts/check_clock_latency.tcl,LATENCY_DEF=$(LATENCY_DEF) LATENCY_SPEF=$(LATENCY_SPEF) LATENCY_LIMIT=$(LATENCY_LIMIT) LATENCY_SRAM_LEAD="$(LATENCY_SRAM_LEAD)")

# The same layout must fail against a limit below its delay
check-clock-latency-bad:
	$(call expect_layout_failure,clock_latency_bad,scripts/check_clock_latency.tcl,LATENCY_DEF=$(LATENCY_DEF) LATENCY_SPEF=$(LATENCY_SPEF) LATENCY_LIMIT=0.5,FAIL: clk reaches)
ifneq ($(LATENCY_SRAM_LEAD),)
	$(call expect_layout_failure,clock_lead_bad,scripts/check_clock_latency.tcl,LATENCY_DEF=$(LATENCY_DEF) LATENCY_SPEF=$(LATENCY_SPEF) LATENCY_LIMIT=$(LATENCY_LIMIT) LATENCY_SRAM_LEAD="1.0 1.4",FAIL: SRAM clock)
endif

# Standard-cell utilization after scan insertion, before the clock tree and repair, as a measured figure
check-utilization:
	$(call run_layout_check,utilization,scripts/check_utilization.tcl,UTILIZATION_DEF=$(UTILIZATION_DEF) UTILIZATION_CELL_AREA_UM2=$(call cell_area,$(UTILIZATION_SWAP_DEF)))

# The same measurement must fail when the cell area before repair cannot be read
check-utilization-bad:
	@test -f $(UTILIZATION_DEF) || { echo "utilization: no layout $(UTILIZATION_DEF)"; exit 1; }
	@mkdir -p $(CHECKS)
	head -c 100000 $(UTILIZATION_SWAP_DEF) > $(CHECKS)/utilization_cut.def
	$(call expect_layout_failure,utilization_bad,scripts/check_utilization.tcl,UTILIZATION_DEF=$(UTILIZATION_DEF) UTILIZATION_CELL_AREA_UM2=$(call cell_area,$(CHECKS)/utilization_cut.def),FAIL: unreadable cell area)

# Outline, pins and SRAMs of the final revision against the base's routed layout
MATCH_BASE_REV ?= $(if $(GRADE),$(GRADE)-)base
MATCH_FINAL_REV ?= $(if $(GRADE),$(GRADE)-)final
MATCH_BASE_DEF ?= build/$(MATCH_BASE_REV)/final/feldspar_bf.def
MATCH_FINAL_DEF ?= build/$(MATCH_FINAL_REV)/final/feldspar_bf.def
MATCH_LAYOUT ?= final
.PHONY: check-match check-match-bad check-dropin check-dropin-bad
check-match:
	@echo "match: building both routed layouts"
	$(MAKE) --no-print-directory REV=$(MATCH_BASE_REV) BUILD=build/$(MATCH_BASE_REV) $(MATCH_LAYOUT)
	$(MAKE) --no-print-directory REV=$(MATCH_FINAL_REV) BUILD=build/$(MATCH_FINAL_REV) $(MATCH_LAYOUT)
	python3 scripts/check_match.py $(MATCH_BASE_DEF) $(MATCH_FINAL_DEF)

# The same check must refuse a final layout with one pin and one SRAM moved
check-match-bad:
	@test -f $(MATCH_BASE_DEF) -a -f $(MATCH_FINAL_DEF) || { echo "match: run check-match first"; exit 1; }
	@mkdir -p $(CHECKS)
	sed -E -e '/^    - smp_valid /,/;$$/s/(PLACED|FIXED) \( ([0-9]+) ([0-9]+) \)/\1 ( \2 1000 )/' \
	  -e 's/^(    - u_cal\.u_bank0\.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist \+ FIXED \( )([0-9]+)/\110000/' \
	  $(MATCH_FINAL_DEF) > $(CHECKS)/match_moved.def
	@if python3 scripts/check_match.py $(MATCH_BASE_DEF) $(CHECKS)/match_moved.def > $(CHECKS)/match_bad.log 2>&1; then \
	  cat $(CHECKS)/match_bad.log; echo "match: the check passed a moved pin and a moved SRAM"; exit 1; \
	fi
	@grep "^FAIL" $(CHECKS)/match_bad.log
	@grep -q "^FAIL: pin smp_valid" $(CHECKS)/match_bad.log && grep -q "^FAIL: SRAM u_cal.u_bank0.u_macro" $(CHECKS)/match_bad.log || \
	  { echo "match: the check missed the moved pin or the moved SRAM"; exit 1; }
	@echo "match: the check refused the moved pin and SRAM, as it must"

# A speed grade against the released layout of its revision: outline, pins and SRAMs
DROPIN_RELEASED_DEF ?= build/$(SIGNOFF_REV)/final/feldspar_bf.def
DROPIN_DEF ?= $(BUILD)/final/feldspar_bf.def
check-dropin:
	@test -n "$(GRADE)" || { echo "dropin: REV $(REV) is not a speed grade"; exit 1; }
	@echo "dropin: building the released layout of $(SIGNOFF_REV)"
	$(MAKE) --no-print-directory REV=$(SIGNOFF_REV) BUILD=build/$(SIGNOFF_REV) final
	python3 scripts/check_match.py $(DROPIN_RELEASED_DEF) $(DROPIN_DEF)

# The same check must refuse the grade's layout with one pin and one SRAM moved
check-dropin-bad:
	$(MAKE) --no-print-directory check-match-bad MATCH_BASE_DEF=$(DROPIN_RELEASED_DEF) MATCH_FINAL_DEF=$(DROPIN_DEF)

# Spare flops of the grade and the low-power spin: clock (through its shut gate in the spin), reset, scan enable and chain place of each, from the routed netlist
SPARES_TSV ?= $(FLOW_DIR)/spares.tsv
SPARES_NETLIST ?= $(FINAL_NETLIST)
SPARES_RUN = python3 scripts/check_spares.py --liberty $(CELL_LIBERTY) --spares $(SPARES_TSV) --chains $(SCAN_CHAINS) \
  $(if $(filter lp,$(GRADE)),--gated)
.PHONY: check-spares check-spares-bad
check-spares:
	@echo "spares: netlist $(SPARES_NETLIST), islands from $(SPARES_TSV)"
	@$(SPARES_RUN) --netlist $(SPARES_NETLIST)

# The same check must refuse a netlist copy with one spare flop's reset tied off
check-spares-bad:
	@mkdir -p $(CHECKS)
	python3 tests/xprop/tie_reset_off.py $(SPARES_NETLIST) spare_west_00_flop $(CHECKS)/spares_reset_off.v
	@if $(SPARES_RUN) --netlist $(CHECKS)/spares_reset_off.v > $(CHECKS)/spares_bad.log 2>&1; then \
	  cat $(CHECKS)/spares_bad.log; echo "spares: FAILED, a spare flop without reset passed"; exit 1; \
	else grep "spare_west_00_flop" $(CHECKS)/spares_bad.log; echo "spares: the spare flop without reset was refused, as it must be"; fi
