# ECO 1: calibration saturation flag, made on each revision's released layout

# The released sources stay as they are; the patches apply to a copy
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SRC := build/eco1/src
ECO1_COPIED := rtl tb model tests designs
ECO1_BUILD := build/$(REV)-eco1

.PHONY: eco1-src sim-eco1

$(ECO1_SRC)/patched.stamp: $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f 2>/dev/null)
	@echo "ECO 1: applying $(words $(ECO1_PATCHES)) patches to a copy in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch --batch --quiet --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $$patch || { echo "ECO 1: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco1-src: $(ECO1_SRC)/patched.stamp

# The testbench's runs on the patched sources
sim-eco1: $(ECO1_SRC)/patched.stamp
	$(MAKE) --no-print-directory -C $(ECO1_SRC) -f tb/sim.mk sim REV=$(REV)

# Synthesis of the patched RTL: the reference of the equivalence checks, never placed
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))
$(ECO1_BUILD)/synth.stamp: $(ECO1_SRC)/patched.stamp tools/synth.tcl constraints/func.sdc FORCE
	$(call stage,$(ECO1_PATCHES) $(RTL) tools/synth.tcl constraints/func.sdc tools/tools.mk <(echo $(ZONES) $(REV_DEFINES)),$(ECO1_BUILD)/synth/synth.v,mkdir -p $(ECO1_BUILD)/synth && $(SYNTH_RUN) $(ECO1_BUILD)/synth $(THREADS) $(ZONES) flat $(ECO1_RTL))

# Connections and scan order, from the released netlist and placement
ECO1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$(ECO1_BUILD)/plan.stamp: $(BUILD)/final.stamp flow/eco1_plan.py FORCE
	$(call stage,$(BUILD)/final.stamp flow/eco1_plan.py,$(ECO1_BUILD)/plan.tcl,python3 flow/eco1_plan.py --liberty $(ECO1_LIBERTY) \
	  --netlist $(BUILD)/final/feldspar_bf.v --def $(BUILD)/final/feldspar_bf.def --chains $(BUILD)/scan_chains.tsv \
	  --out $(ECO1_BUILD)/plan.tcl --chains-out $(ECO1_BUILD)/scan_chains.tsv)

# The change on the released routed database, then its final files and GDS as for the release
$(ECO1_BUILD)/eco.stamp: $(ECO1_BUILD)/plan.stamp flow/eco1.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(ECO1_BUILD)/plan.stamp flow/eco1.tcl $(FLOW_COMMON),$(ECO1_BUILD)/eco.odb,ECO1_START=$(BUILD)/final FLOW_BUILD=$(ECO1_BUILD) $(PNR_RUN) flow/eco1.tcl)

$(ECO1_BUILD)/final.stamp: $(ECO1_BUILD)/eco.stamp flow/finish.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(ECO1_BUILD)/eco.stamp flow/finish.tcl $(FLOW_COMMON),$(ECO1_BUILD)/final/feldspar_bf.def,FLOW_BUILD=$(ECO1_BUILD) $(PNR_RUN) flow/finish.tcl)

$(ECO1_BUILD)/gds.stamp: $(ECO1_BUILD)/final.stamp flow/finish.py FORCE
	$(call stage,$(ECO1_BUILD)/final.stamp flow/finish.py,$(ECO1_BUILD)/final/feldspar_bf.gds,FINISH_DEF=$(ECO1_BUILD)/final/feldspar_bf.def FINISH_GDS=$(ECO1_BUILD)/final/feldspar_bf.gds klayout -zz -r flow/finish.py)

.PHONY: eco1-synth eco1-plan eco1 eco1-final eco1-gds
eco1-synth: $(ECO1_BUILD)/synth.stamp
eco1-plan: $(ECO1_BUILD)/plan.stamp
eco1: $(ECO1_BUILD)/eco.stamp
eco1-final: $(ECO1_BUILD)/final.stamp
eco1-gds: $(ECO1_BUILD)/gds.stamp
