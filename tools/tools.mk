# Tool commands

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy
SIM_BENCH = $(SIM) sim -f tb/files.f --top feldspar_bf_tb --seed 1
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --seed 1

# Synthesis: script, output folder, threads, ZONES (rtl keeps the top's own value), flat or units, and the RTL files
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Lines of a synthesis log that give cells, area and the clock's slack
SYNTH_SUMMARY = grep -E "FLOW-04[0-2]"

# Cells of each unit, from a run that keeps the units apart; the flow uses the flat netlist
synth-units:
	mkdir -p $(BUILD)/synth_units
	$(SYNTH_RUN) $(BUILD)/synth_units $(THREADS) $(ZONES) units $(RTL) > $(BUILD)/synth_units.log 2>&1
	grep -E "^=== |cells$$" $(BUILD)/synth_units/cells.rpt

# Lines of an equivalence log that give its verdict, and the verdict that refuses a netlist
EQUIV_VERDICT = grep -E "Verdict:"
EQUIV_REFUSED = grep -q "Verdict: NOT-EQUIVALENT"

# A layout stage script, run to its end
PNR_RUN = $(PNR) -exit

# Netlist options of the equivalence reference
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIV_LIBS := $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Prove a netlist equal to the RTL in functional mode: the stitched one of the CI flow, or with equivalence-routed the routed one
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with inputs one below.
EQUIV_NETLIST ?= $(BUILD)/scan_stitch.v
EQUIV_STAMP ?= $(BUILD)/scan_stitch.stamp
EQUIV_DIR ?= $(realpath $(BUILD))/eqcheck
EQUIV_RTL ?= $(RTL)
EQUIV_STAGES ?= $(BUILD)/synth/stages
equivalence: $(EQUIV_STAMP)
	@echo "Equivalence: writing the reference and $(EQUIV_NETLIST) without scan outputs"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top feldspar_bf $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(if $(filter-out rtl,$(ZONES)),-G ZONES=$(ZONES)) $(foreach name,$(REV_DEFINES),-D $(name)=1) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL)
	tclsh tools/remove_scan_out.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	sed -e 's/@THREADS@/$(THREADS)/' -e 's#@KIT@#$(KIT_LIBS)#g' -e 's#@PLATFORM@#$(PLATFORM_LIBS)#g' tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	@echo "Equivalence: proving in $(EQUIV_DIR)"
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml
	@echo "Equivalence: passed"

equivalence-routed:
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(BUILD)/final/feldspar_bf.v EQUIV_STAMP=$(BUILD)/final.stamp

# Four-state run of a check bench, followed by its files and plusargs; kit cells run without their timing
SIM_CHECK = $(SIM) sim --timescale 1ns/1ps -nospecify --top $(1)
