# ECO 2: unfocused frame flag, made from spare cells on each grade revision's routed layout

# The grade's sources stay as they are; the patches apply to a copy of the grade's sources with ECO 1's bench
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_SRC := build/eco2/src
ECO2_BUILD := build/$(REV)-eco2

.PHONY: eco2-src sim-eco2

$(ECO2_SRC)/patched.stamp: $(ECO2_PATCHES) $(GRADE_SRC)/copied.stamp
	@echo "ECO 2: applying $(words $(ECO2_PATCHES)) patches to a copy in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/tests $(GRADE_SRC)/model $(GRADE_SRC)/designs $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch --batch --quiet --no-backup-if-mismatch -p1 -d $(ECO2_SRC) < $$patch || { echo "ECO 2: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco2-src: $(ECO2_SRC)/patched.stamp

# The bench's runs on the patched sources, at the grade's period
sim-eco2: $(ECO2_SRC)/patched.stamp
	@case "$(REV)" in 164-*) ;; *) echo "sim-eco2: REV must be 164-base or 164-final"; exit 1;; esac
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/sim.mk sim REV=$(REV) TB_PERIOD=$(GRADE_PERIOD)

# A fresh synthesis of the patched RTL, never placed, kept to compare with the reference below
ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))
$(ECO2_BUILD)/synth.stamp: $(ECO2_SRC)/patched.stamp tools/synth.tcl $(FUNC_SDC) FORCE
	@mkdir -p $(ECO2_BUILD)
	$(call stage,$(ECO2_PATCHES) $(RTL) tools/synth.tcl $(FUNC_SDC) tools/tools.mk <(echo $(ZONES) $(REV_DEFINES)),$(ECO2_BUILD)/synth/synth.v,mkdir -p $(ECO2_BUILD)/synth && $(SYNTH_RUN) $(ECO2_BUILD)/synth $(THREADS) $(ZONES) flat $(ECO2_RTL))

# Reference of the equivalence checks: the grade's synthesized netlist with the patch's logic added by script, so
# that its products keep the form that the layout has. A fresh synthesis of the patched RTL (above) builds them
# otherwise, which the sign-off's prover cannot decide.
ECO2_REFERENCE := $(ECO2_BUILD)/reference/feldspar_bf.v
$(ECO2_BUILD)/reference.stamp: $(BUILD)/synth.stamp flow/eco2_logical.py flow/eco1_plan.py FORCE
	@mkdir -p $(ECO2_BUILD)/reference
	$(call stage,$(BUILD)/synth.stamp flow/eco2_logical.py flow/eco1_plan.py,$(ECO2_REFERENCE),python3 flow/eco2_logical.py \
	  --liberty $(ECO2_LIBERTY) --netlist $(SYNTH_NETLIST) --out $(ECO2_REFERENCE))

# The reference against the patched RTL in full, with the grade synthesis's hints
ECO2_PROOF_DIR = $(realpath $(dir $(ECO2_BUILD)))/$(notdir $(ECO2_BUILD))/reference_eqcheck
.PHONY: eco2-reference equivalence-eco2-reference equivalence-eco2-reference-bad
eco2-reference: $(ECO2_BUILD)/reference.stamp

equivalence-eco2-reference: $(ECO2_BUILD)/reference.stamp $(ECO2_SRC)/patched.stamp
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(ECO2_REFERENCE) EQUIV_STAMP=$(ECO2_BUILD)/reference.stamp \
	  EQUIV_RTL="$(ECO2_RTL)" EQUIV_DIR=$(ECO2_PROOF_DIR)

# The same proof must refuse a reference whose clear takes write data bit 2
equivalence-eco2-reference-bad: $(ECO2_BUILD)/reference.stamp $(ECO2_SRC)/patched.stamp
	sed 's/^    \.B(\\u_ahb\.u_bridge\.access_data\[3\] )/    .B(\\u_ahb.u_bridge.access_data[2] )/' $(ECO2_REFERENCE) > $(ECO2_BUILD)/reference_bad.v
	@if cmp -s $(ECO2_REFERENCE) $(ECO2_BUILD)/reference_bad.v; then echo "equivalence-eco2-reference-bad: nothing was changed"; exit 1; fi
	@$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(ECO2_BUILD)/reference_bad.v EQUIV_STAMP=$(ECO2_BUILD)/reference.stamp \
	  EQUIV_RTL="$(ECO2_RTL)" EQUIV_DIR=$(ECO2_PROOF_DIR)_bad > $(ECO2_BUILD)/reference_bad.log 2>&1; \
	  status=$$?; $(EQUIV_VERDICT) $(ECO2_BUILD)/reference_bad.log; \
	  if [ $$status -eq 0 ]; then echo "equivalence-eco2-reference-bad: FAILED, the wrong reference was proved"; exit 1; fi; \
	  if ! $(EQUIV_REFUSED) $(ECO2_BUILD)/reference_bad.log; then echo "equivalence-eco2-reference-bad: the proof ended without a verdict"; exit 1; fi; \
	  echo "equivalence-eco2-reference-bad: the wrong reference was refused, as it must be"

# Taps and islands, from the grade's routed netlist, placement and island table
ECO2_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$(ECO2_BUILD)/plan.stamp: $(BUILD)/final.stamp flow/eco2_plan.py flow/eco1_plan.py FORCE
	@mkdir -p $(ECO2_BUILD)
	$(call stage,$(BUILD)/final.stamp flow/eco2_plan.py flow/eco1_plan.py,$(ECO2_BUILD)/plan.tcl,python3 flow/eco2_plan.py --liberty $(ECO2_LIBERTY) \
	  --netlist $(BUILD)/final/feldspar_bf.v --def $(BUILD)/final/feldspar_bf.def --spares $(BUILD)/spares.tsv \
	  --out $(ECO2_BUILD)/plan.tcl)

# The change on the grade's routed database, then its final files and GDS as for the grade
$(ECO2_BUILD)/eco.stamp: $(ECO2_BUILD)/plan.stamp flow/eco2.tcl $(FLOW_COMMON) FORCE
	@mkdir -p $(ECO2_BUILD)
	$(call stage,$(ECO2_BUILD)/plan.stamp flow/eco2.tcl $(FLOW_COMMON),$(ECO2_BUILD)/eco.odb,ECO2_START=$(BUILD)/final FLOW_BUILD=$(ECO2_BUILD) $(PNR_RUN) flow/eco2.tcl)

$(ECO2_BUILD)/final.stamp: $(ECO2_BUILD)/eco.stamp flow/finish.tcl $(FLOW_COMMON) FORCE
	@mkdir -p $(ECO2_BUILD)
	$(call stage,$(ECO2_BUILD)/eco.stamp flow/finish.tcl $(FLOW_COMMON),$(ECO2_BUILD)/final/feldspar_bf.def,FLOW_BUILD=$(ECO2_BUILD) $(PNR_RUN) flow/finish.tcl)

$(ECO2_BUILD)/gds.stamp: $(ECO2_BUILD)/final.stamp flow/finish.py FORCE
	@mkdir -p $(ECO2_BUILD)
	$(call stage,$(ECO2_BUILD)/final.stamp flow/finish.py,$(ECO2_BUILD)/final/feldspar_bf.gds,FINISH_DEF=$(ECO2_BUILD)/final/feldspar_bf.def FINISH_GDS=$(ECO2_BUILD)/final/feldspar_bf.gds klayout -zz -r flow/finish.py)

.PHONY: eco2-synth eco2-plan eco2 eco2-final eco2-gds equivalence-eco2
eco2-synth: $(ECO2_BUILD)/synth.stamp
eco2-plan: $(ECO2_BUILD)/plan.stamp
eco2: $(ECO2_BUILD)/eco.stamp
eco2-final: $(ECO2_BUILD)/final.stamp
eco2-gds: $(ECO2_BUILD)/gds.stamp

# The ECO's routed netlist against the patched RTL, with the grade synthesis's hints
equivalence-eco2: $(ECO2_BUILD)/final.stamp $(ECO2_SRC)/patched.stamp
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(ECO2_BUILD)/final/feldspar_bf.v EQUIV_STAMP=$(ECO2_BUILD)/final.stamp \
	  EQUIV_RTL="$(ECO2_RTL)" EQUIV_DIR=$(realpath $(dir $(ECO2_BUILD)))/$(notdir $(ECO2_BUILD))/eqcheck

# Views of the ECO layout, by the grade's rules in the ECO's build folder
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) -o $(ECO2_BUILD)/final.stamp -o $(ECO2_BUILD)/gds.stamp
.PHONY: views-eco2 check-views-eco2 checks-eco2 signoff-eco2
views-eco2: $(ECO2_BUILD)/gds.stamp
	$(ECO2_MAKE) views

check-views-eco2: views-eco2
	$(ECO2_MAKE) check-views

# The project's own checks on the ECO layout: scan flush through the grade's chains, four-state reset of the
# patched RTL and the ECO netlist, clock insertion, utilization, the drop-in match with the released slot and
# for the final the match with the base's ECO
ECO2_CHECKS := check-scan check-xprop check-clock-latency check-utilization check-dropin check-spares $(if $(filter %final,$(REV)),check-match)
ECO2_CHECK_ARGS = CHECK_RTL="$(ECO2_RTL)" UTILIZATION_DEF=$(ECO2_BUILD)/final/feldspar_bf.def \
  UTILIZATION_SWAP_DEF=$(BUILD)/spares.def SCAN_CHAINS=$(BUILD)/scan_chains.tsv SPARES_TSV=$(BUILD)/spares.tsv MATCH_LAYOUT=eco2-final \
  MATCH_BASE_DEF=build/164-base-eco2/final/feldspar_bf.def MATCH_FINAL_DEF=build/164-final-eco2/final/feldspar_bf.def
checks-eco2: $(ECO2_BUILD)/final.stamp $(ECO2_SRC)/patched.stamp
	@failed=0; for check in $(ECO2_CHECKS); do $(ECO2_MAKE) $(ECO2_CHECK_ARGS) $$check || failed=$$((failed + 1)); done; \
	  echo "Own checks of the ECO: $$failed of $(words $(ECO2_CHECKS)) failed"; test $$failed -eq 0

# Whole sign-off of the ECO: its layout, views, one sign-off run and the own checks
signoff-eco2: views-eco2 $(ECO2_BUILD)/reference.stamp
	@case "$(REV)" in 164-*) ;; *) echo "signoff-eco2: REV must be 164-base or 164-final"; exit 1;; esac
	@echo "ECO 2 reference against the patched RTL, log in $(ECO2_BUILD)/reference_proof.log"
	@$(MAKE) --no-print-directory equivalence-eco2-reference > $(ECO2_BUILD)/reference_proof.log 2>&1; echo $$? > $(ECO2_BUILD)/reference_proof.status
	@$(EQUIV_VERDICT) $(ECO2_BUILD)/reference_proof.log || tail -5 $(ECO2_BUILD)/reference_proof.log
	@echo "ECO 2 sign-off run, log in $(ECO2_BUILD)/signoff.log"
	signoff run signoff/feldspar_bf_eco2.toml -D rev=$(SIGNOFF_REV) $(SIGNOFF_ARGS) > $(ECO2_BUILD)/signoff.log 2>&1; echo $$? > $(ECO2_BUILD)/signoff.status
	@grep -E "^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF)" $(ECO2_BUILD)/signoff.log || tail -20 $(ECO2_BUILD)/signoff.log
	@$(MAKE) --no-print-directory checks-eco2; checks=$$?; \
	  status=$$(cat $(ECO2_BUILD)/signoff.status); proof=$$(cat $(ECO2_BUILD)/reference_proof.status); \
	  echo "ECO 2 reference proof exit status $$proof"; \
	  echo "ECO 2 sign-off run exit status $$status"; \
	  test $$status -eq 0 -a $$checks -eq 0 -a $$proof -eq 0

# Routed picture of the ECO layout with the used spares ringed
.PHONY: picture-eco2
picture-eco2: $(ECO2_BUILD)/final.stamp
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_BUILD)/final/feldspar_bf.def PICTURE_FILE=runs/feldspar_bf_eco2_$(SIGNOFF_REV)_routed.png \
	  PICTURE_MARK="$$(tr '\n' ' ' < $(ECO2_BUILD)/reports/eco2_spares.txt)" openroad -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_FILE=runs/feldspar_bf_eco2_$(SIGNOFF_REV)_routed.png klayout -zz -r flow/picture_marks.py
	rm runs/feldspar_bf_eco2_$(SIGNOFF_REV)_routed.png.marks
