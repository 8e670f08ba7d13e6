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
	@mkdir -p $(ECO1_BUILD)
	$(call stage,$(ECO1_PATCHES) $(RTL) tools/synth.tcl constraints/func.sdc tools/tools.mk <(echo $(ZONES) $(REV_DEFINES)),$(ECO1_BUILD)/synth/synth.v,mkdir -p $(ECO1_BUILD)/synth && $(SYNTH_RUN) $(ECO1_BUILD)/synth $(THREADS) $(ZONES) flat $(ECO1_RTL))

# Connections and scan order, from the released netlist and placement
ECO1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$(ECO1_BUILD)/plan.stamp: $(BUILD)/final.stamp flow/eco1_plan.py FORCE
	@mkdir -p $(ECO1_BUILD)
	$(call stage,$(BUILD)/final.stamp flow/eco1_plan.py,$(ECO1_BUILD)/plan.tcl,python3 flow/eco1_plan.py --liberty $(ECO1_LIBERTY) \
	  --netlist $(BUILD)/final/feldspar_bf.v --def $(BUILD)/final/feldspar_bf.def --chains $(BUILD)/scan_chains.tsv \
	  --out $(ECO1_BUILD)/plan.tcl --chains-out $(ECO1_BUILD)/scan_chains.tsv)

# The change on the released routed database, then its final files and GDS as for the release
$(ECO1_BUILD)/eco.stamp: $(ECO1_BUILD)/plan.stamp flow/eco1.tcl $(FLOW_COMMON) FORCE
	@mkdir -p $(ECO1_BUILD)
	$(call stage,$(ECO1_BUILD)/plan.stamp flow/eco1.tcl $(FLOW_COMMON),$(ECO1_BUILD)/eco.odb,ECO1_START=$(BUILD)/final FLOW_BUILD=$(ECO1_BUILD) $(PNR_RUN) flow/eco1.tcl)

$(ECO1_BUILD)/final.stamp: $(ECO1_BUILD)/eco.stamp flow/finish.tcl $(FLOW_COMMON) FORCE
	@mkdir -p $(ECO1_BUILD)
	$(call stage,$(ECO1_BUILD)/eco.stamp flow/finish.tcl $(FLOW_COMMON),$(ECO1_BUILD)/final/feldspar_bf.def,FLOW_BUILD=$(ECO1_BUILD) $(PNR_RUN) flow/finish.tcl)

$(ECO1_BUILD)/gds.stamp: $(ECO1_BUILD)/final.stamp flow/finish.py FORCE
	@mkdir -p $(ECO1_BUILD)
	$(call stage,$(ECO1_BUILD)/final.stamp flow/finish.py,$(ECO1_BUILD)/final/feldspar_bf.gds,FINISH_DEF=$(ECO1_BUILD)/final/feldspar_bf.def FINISH_GDS=$(ECO1_BUILD)/final/feldspar_bf.gds klayout -zz -r flow/finish.py)

.PHONY: eco1-synth eco1-plan eco1 eco1-final eco1-gds equivalence-eco1
eco1-synth: $(ECO1_BUILD)/synth.stamp
eco1-plan: $(ECO1_BUILD)/plan.stamp
eco1: $(ECO1_BUILD)/eco.stamp
eco1-final: $(ECO1_BUILD)/final.stamp
eco1-gds: $(ECO1_BUILD)/gds.stamp

# The ECO's routed netlist against the patched RTL, with the released synthesis's hints
equivalence-eco1: $(ECO1_BUILD)/final.stamp $(ECO1_SRC)/patched.stamp
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(ECO1_BUILD)/final/feldspar_bf.v EQUIV_STAMP=$(ECO1_BUILD)/final.stamp \
	  EQUIV_RTL="$(ECO1_RTL)" EQUIV_DIR=$(realpath $(dir $(ECO1_BUILD)))/$(notdir $(ECO1_BUILD))/eqcheck

# Views of the ECO layout, by the release's rules in the ECO's build folder
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) -o $(ECO1_BUILD)/final.stamp -o $(ECO1_BUILD)/gds.stamp
.PHONY: views-eco1 check-views-eco1 checks-eco1 signoff-eco1
views-eco1: $(ECO1_BUILD)/gds.stamp
	$(ECO1_MAKE) views

check-views-eco1: views-eco1
	$(ECO1_MAKE) check-views

# The project's own checks on the ECO layout: scan flush with the new chain lengths, four-state reset of the
# patched RTL and the ECO netlist, clock insertion, utilization of the routed layout, and for the final the
# match with the base's ECO
ECO1_CHECKS := check-scan check-xprop check-clock-latency check-utilization $(if $(filter final,$(REV)),check-match)
ECO1_CHECK_ARGS = CHECK_RTL="$(ECO1_RTL)" UTILIZATION_DEF=$(ECO1_BUILD)/final/feldspar_bf.def \
  UTILIZATION_SWAP_DEF=$(BUILD)/scan_swap.def MATCH_LAYOUT=eco1-final \
  MATCH_BASE_DEF=build/base-eco1/final/feldspar_bf.def MATCH_FINAL_DEF=build/final-eco1/final/feldspar_bf.def
checks-eco1: $(ECO1_BUILD)/final.stamp $(ECO1_SRC)/patched.stamp
	@failed=0; for check in $(ECO1_CHECKS); do $(ECO1_MAKE) $(ECO1_CHECK_ARGS) $$check || failed=$$((failed + 1)); done; \
	  echo "Own checks of the ECO: $$failed of $(words $(ECO1_CHECKS)) failed"; test $$failed -eq 0

# Whole sign-off of the ECO: its layout, views, one sign-off run and the own checks
ECO1_SIGNOFF_OUT := build/signoff/feldspar_bf_eco1-$(REV)
signoff-eco1: views-eco1 $(ECO1_BUILD)/synth.stamp
	@echo "ECO 1 sign-off run, log in $(ECO1_BUILD)/signoff.log"
	signoff run signoff/feldspar_bf_eco1.toml -D rev=$(REV) $(SIGNOFF_ARGS) > $(ECO1_BUILD)/signoff.log 2>&1; echo $$? > $(ECO1_BUILD)/signoff.status
	@grep -E "^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF)" $(ECO1_BUILD)/signoff.log || tail -20 $(ECO1_BUILD)/signoff.log
	@$(MAKE) --no-print-directory checks-eco1; checks=$$?; \
	  status=$$(cat $(ECO1_BUILD)/signoff.status); \
	  echo "ECO 1 sign-off run exit status $$status"; \
	  test $$status -eq 0 -a $$checks -eq 0

# Routed picture of the ECO layout with the new cells ringed
.PHONY: picture-eco1
picture-eco1: $(ECO1_BUILD)/final.stamp
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_BUILD)/final/feldspar_bf.def PICTURE_FILE=runs/feldspar_bf_eco1_$(REV)_routed.png \
	  PICTURE_MARK="eco1_* u_ahb.u_registers.status_calibration_saturation*" openroad -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_FILE=runs/feldspar_bf_eco1_$(REV)_routed.png klayout -zz -r flow/picture_marks.py
	rm runs/feldspar_bf_eco1_$(REV)_routed.png.marks
