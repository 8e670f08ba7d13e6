# Feldspar-BF build

SHELL := /bin/bash

REV ?= base
BUILD := build/$(REV)
THREADS ?= 4
ZONES ?= rtl
# The low-power spin synthesizes its patched copy of the 1.1 sources (lp/lp.mk), which exists only once made
RTL = $(sort $(wildcard $(if $(filter lp,$(GRADE)),build/lp/src/rtl,rtl)/*.sv))

# Macros that select the revision, from its design description
REV_DESIGN := designs/$(REV).json
REV_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["defines"]))' $(REV_DESIGN))
ifeq ($(wildcard $(REV_DESIGN)),)
$(error no design description $(REV_DESIGN) for revision $(REV))
endif

# A speed grade (164-base, 164-final) brings its own constraints and flow settings; the low-power spin (lp-base,
# lp-final) brings its own flow settings and keeps the 1.x constraints. Both sit in the released slot with spare cells.
GRADE := $(if $(filter 164-%,$(REV)),164,$(if $(filter lp-%,$(REV)),lp))
FUNC_SDC := constraints/func$(if $(filter 164,$(GRADE)),_$(GRADE)).sdc
SHIFT_SDC := constraints/shift$(if $(filter 164,$(GRADE)),_$(GRADE)).sdc
GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).tcl)

include tools/tools.mk
include tools/sim_build.mk
include tb/sim.mk
include ci.mk
-include scripts/checks.mk
include scripts/views.mk

export FLOW_BUILD := $(BUILD)
export SYNTH_NETLIST := $(BUILD)/synth/synth.v
export SYNTH_DEFINES := $(REV_DEFINES)
export FLOW_THREADS := $(THREADS)
export FLOW_GRADE := $(GRADE)
export SYNTH_SDC := $(FUNC_SDC)

.PHONY: synth synth-units floorplan scan_swap pdn spares global_place scan_stitch place cts global_route route eco final gds lib lef sdc netlist spef views picture picture-routed signoff signoff-revision ci-flow check-floorplan check-floorplan-bad equivalence clean-flow FORCE

# Stages are redone when the content of their inputs changes, not their dates.
# Each stamp holds the hash of its inputs, the previous stage's stamp among them.
define stage
	@mkdir -p $(BUILD)
	@hash=$$(cat $(1) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -e $(2) ]; then \
	  echo "$(notdir $(basename $@)) is up to date"; \
	else \
	  rm -f $@; \
	  echo "Running $(notdir $(basename $@))"; \
	  $(3) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }; \
	  echo $$hash > $@; \
	fi
endef

FLOW_COMMON := flow/settings.tcl flow/common.tcl $(FUNC_SDC) $(GRADE_SETTINGS) tools/tools.mk tools/layout_hooks.tcl

$(BUILD)/synth.stamp: $(RTL) $(if $(filter lp,$(GRADE)),build/lp/src/patched.stamp) tools/synth.tcl $(FUNC_SDC) FORCE
	$(call stage,$(RTL) tools/synth.tcl $(FUNC_SDC) tools/tools.mk <(echo $(ZONES) $(REV_DEFINES)),$(SYNTH_NETLIST),mkdir -p $(BUILD)/synth && $(SYNTH_RUN) $(BUILD)/synth $(THREADS) $(ZONES) flat $(RTL))
	@$(SYNTH_SUMMARY) $(BUILD)/synth.log || true

$(BUILD)/floorplan.stamp: $(BUILD)/synth.stamp flow/floorplan.tcl flow/regions.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/synth.stamp flow/floorplan.tcl flow/regions.tcl $(FLOW_COMMON),$(BUILD)/floorplan.odb,$(PNR_RUN) flow/floorplan.tcl)

$(BUILD)/scan_swap.stamp: $(BUILD)/floorplan.stamp flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/floorplan.stamp flow/scan_swap.tcl $(FLOW_COMMON),$(BUILD)/scan_swap.odb,$(PNR_RUN) flow/scan_swap.tcl)

$(BUILD)/pdn.stamp: $(BUILD)/scan_swap.stamp flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/scan_swap.stamp flow/pdn.tcl $(FLOW_COMMON),$(BUILD)/pdn.odb,$(PNR_RUN) flow/pdn.tcl)

# The grade places its spare cell islands on the floorplan before global placement
PLACE_START := $(if $(GRADE),spares,pdn)

$(BUILD)/spares.stamp: $(BUILD)/pdn.stamp flow/spares.tcl flow/regions.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/pdn.stamp flow/spares.tcl flow/regions.tcl $(FLOW_COMMON),$(BUILD)/spares.odb,$(PNR_RUN) flow/spares.tcl)

# Stub budget of each region from a routed layout of the grade (BUDGET_START, its final folder)
.PHONY: spares-budget
spares-budget:
	@test -n "$(GRADE)" || { echo "spares-budget: REV must be 164-base or 164-final"; exit 1; }
	set -o pipefail; BUDGET_START=$(BUDGET_START) $(PNR_RUN) flow/spares_budget.tcl | grep -A4 "^region"

$(BUILD)/global_place.stamp: $(BUILD)/$(PLACE_START).stamp flow/global_place.tcl flow/regions.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/$(PLACE_START).stamp flow/global_place.tcl flow/regions.tcl $(FLOW_COMMON),$(BUILD)/global_place.odb,$(PNR_RUN) flow/global_place.tcl)

$(BUILD)/scan_stitch.stamp: $(BUILD)/global_place.stamp flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/global_place.stamp flow/scan_stitch.tcl $(FLOW_COMMON),$(BUILD)/scan_stitch.odb,$(PNR_RUN) flow/scan_stitch.tcl)

$(BUILD)/place.stamp: $(BUILD)/scan_stitch.stamp flow/place.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/scan_stitch.stamp flow/place.tcl $(FLOW_COMMON),$(BUILD)/place.odb,$(PNR_RUN) flow/place.tcl)

$(BUILD)/cts.stamp: $(BUILD)/place.stamp flow/cts.tcl flow/clocks.tcl flow/regions.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/place.stamp flow/cts.tcl flow/clocks.tcl flow/regions.tcl $(FLOW_COMMON),$(BUILD)/cts.odb,$(PNR_RUN) flow/cts.tcl)

$(BUILD)/global_route.stamp: $(BUILD)/cts.stamp flow/global_route.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/cts.stamp flow/global_route.tcl $(FLOW_COMMON),$(BUILD)/global_route.odb,$(PNR_RUN) flow/global_route.tcl)

$(BUILD)/route.stamp: $(BUILD)/global_route.stamp flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/global_route.stamp flow/detail_route.tcl $(FLOW_COMMON),$(BUILD)/route.odb,$(PNR_RUN) flow/detail_route.tcl)

$(BUILD)/eco.stamp: $(BUILD)/route.stamp flow/eco.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/route.stamp flow/eco.tcl $(FLOW_COMMON),$(BUILD)/eco.odb,$(PNR_RUN) flow/eco.tcl)

$(BUILD)/final.stamp: $(BUILD)/eco.stamp flow/finish.tcl $(FLOW_COMMON) FORCE
	$(call stage,$(BUILD)/eco.stamp flow/finish.tcl $(FLOW_COMMON),$(BUILD)/final/feldspar_bf.def,$(PNR_RUN) flow/finish.tcl)

# GDS merge: the routed DEF with the drawn cells and SRAMs
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FINISH_DEF := $(BUILD)/final/feldspar_bf.def
export FINISH_GDS := $(BUILD)/final/feldspar_bf.gds
export FINISH_TOP := feldspar_bf
export FINISH_MAP := $(PLATFORM_DIR)/sg13g2.map
export FINISH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export FINISH_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export FINISH_ALLOW_EMPTY := ^RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$
$(BUILD)/gds.stamp: $(BUILD)/final.stamp flow/finish.py FORCE
	$(call stage,$(BUILD)/final.stamp flow/finish.py,$(FINISH_GDS),klayout -zz -r flow/finish.py)

synth: $(BUILD)/synth.stamp
floorplan: $(BUILD)/floorplan.stamp
scan_swap: $(BUILD)/scan_swap.stamp
pdn: $(BUILD)/pdn.stamp
spares: $(BUILD)/spares.stamp
global_place: $(BUILD)/global_place.stamp
scan_stitch: $(BUILD)/scan_stitch.stamp
place: $(BUILD)/place.stamp
cts: $(BUILD)/cts.stamp
global_route: $(BUILD)/global_route.stamp
route: $(BUILD)/route.stamp
eco: $(BUILD)/eco.stamp
final: $(BUILD)/final.stamp
gds: $(BUILD)/gds.stamp

# Layout picture of the placed design
PICTURE_DEF ?= $(BUILD)/place.def
PICTURE_FILE ?= runs/feldspar_bf_place.png
picture: $(BUILD)/place.stamp
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=$(PICTURE_FILE) openroad -no_splash -exit flow/picture.tcl
	@echo "Picture in $(PICTURE_FILE)"

# Layout picture of the routed design
picture-routed: $(BUILD)/final.stamp
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/feldspar_bf.def PICTURE_FILE=runs/feldspar_bf_$(REV)_routed.png openroad -no_splash -exit flow/picture.tcl
	@echo "Picture in runs/feldspar_bf_$(REV)_routed.png"

# Whole sign-off: the flow to GDS and the views, one sign-off run, then the project's own checks
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv, which the record check compares with later.
# The run's verdict decides after the checks have run, so that one failure does not hide the others.
SIGNOFF_CONFIG := signoff/feldspar_bf$(if $(GRADE),_$(GRADE)).toml
SIGNOFF_REV := $(if $(GRADE),$(patsubst $(GRADE)-%,%,$(REV)),$(REV))
SIGNOFF_OUT := build/signoff/feldspar_bf$(if $(GRADE),_$(GRADE))-$(SIGNOFF_REV)
SIGNOFF_CHECKS := check-scan check-xprop check-clock-latency check-utilization $(if $(GRADE),check-dropin check-spares) \
  $(if $(filter final,$(SIGNOFF_REV)),check-match)
SIGNOFF_ARGS ?=

# Every layout. Builds that several sign-off runs read are made first, once and in dependency order: the 1.x
# layouts, the source copies, the ECO 1 layouts, the grade, the low-power spin and the grade's ECO 2. Then the ten
# sign-off runs go side by side, RELEASE_JOBS at a time, each in folders of its own. Then the spin's SRAM energy and
# idle power, which read its sign-off runs. Last, every view against the released checksums.
RELEASE_DIR := build/release
RELEASE_JOBS ?= 4
SIGNOFF_LAYOUTS := eco1-base eco1-final base final 164-base 164-final eco2-base eco2-final lp-base lp-final
layout_goal = $(strip $(if $(filter eco1-%,$(1)),REV=$(1:eco1-%=%) signoff-eco1,\
  $(if $(filter eco2-%,$(1)),REV=164-$(1:eco2-%=%) signoff-eco2,\
  $(if $(filter lp-%,$(1)),REV=$(1) signoff-lp,REV=$(1) signoff-revision))))

# Run make goals side by side, each given as REV:target, and fail if any fails
define side_by_side
	@mkdir -p $(RELEASE_DIR)
	@failed=0; pids=""; \
	for job in $(1); do \
	  rev=$${job%%:*}; target=$${job#*:}; \
	  echo "Building $$target for $$rev, log in $(RELEASE_DIR)/build-$$rev-$$target.log"; \
	  $(MAKE) --no-print-directory REV=$$rev $$target > $(RELEASE_DIR)/build-$$rev-$$target.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "$$failed builds failed"; exit 1; fi
endef

.PHONY: signoff signoff-builds signoff-layouts $(addprefix signoff-layout-,$(SIGNOFF_LAYOUTS))
signoff:
	@rm -rf $(RELEASE_DIR)
	@$(MAKE) --no-print-directory signoff-builds
	@mkdir -p $(RELEASE_DIR); $(MAKE) --no-print-directory check-power-window > $(RELEASE_DIR)/power-window.log 2>&1; \
	  echo $$? > $(RELEASE_DIR)/power-window.status; grep -E "PASS|FAIL|layouts failed" $(RELEASE_DIR)/power-window.log
	@$(MAKE) --no-print-directory -j $(RELEASE_JOBS) signoff-layouts || true
	@$(MAKE) --no-print-directory check-sram-energy check-sram-energy-limit-bad > $(RELEASE_DIR)/sram-energy.log 2>&1; \
	  echo $$? > $(RELEASE_DIR)/sram-energy.status; grep -E "PASS|FAIL" $(RELEASE_DIR)/sram-energy.log
	@$(MAKE) --no-print-directory check-idle-power check-idle-power-bad > $(RELEASE_DIR)/idle-power.log 2>&1; \
	  echo $$? > $(RELEASE_DIR)/idle-power.status; grep -E "idle|config|PASS|FAIL" $(RELEASE_DIR)/idle-power.log
	@failed=0; for layout in $(SIGNOFF_LAYOUTS); do \
	  status=$$(cat $(RELEASE_DIR)/$$layout.status 2>/dev/null || echo missing); \
	  echo "Sign-off of $$layout: exit status $$status"; \
	  test "$$status" = 0 || failed=$$((failed + 1)); \
	done; \
	echo "Sign-off: $$failed of $(words $(SIGNOFF_LAYOUTS)) layouts failed"; \
	sums=0; $(MAKE) --no-print-directory check-release-sums || sums=1; \
	window=$$(cat $(RELEASE_DIR)/power-window.status 2>/dev/null || echo missing); \
	echo "Power window of every configuration against the bench's run: exit status $$window"; \
	sram=$$(cat $(RELEASE_DIR)/sram-energy.status 2>/dev/null || echo missing); \
	echo "SRAM clock-edge energy of the low-power spin against its limit: exit status $$sram"; \
	idle=$$(cat $(RELEASE_DIR)/idle-power.status 2>/dev/null || echo missing); \
	echo "Idle power of the low-power spin against its limit: exit status $$idle"; \
	test $$failed -eq 0 -a $$sums -eq 0 -a "$$window" = 0 -a "$$sram" = 0 -a "$$idle" = 0

signoff-builds:
	$(call side_by_side,base:views final:views)
	$(MAKE) --no-print-directory eco1-src grade-src eco2-src lp-src
	$(call side_by_side,base:views-eco1 final:views-eco1 base:eco1-synth final:eco1-synth 164-base:views 164-final:views lp-base:views lp-final:views)
	$(call side_by_side,164-base:views-eco2 164-final:views-eco2 164-base:eco2-reference 164-final:eco2-reference)

signoff-layouts: $(addprefix signoff-layout-,$(SIGNOFF_LAYOUTS))

# One layout's whole sign-off; its exit status goes to a file, so that the other runs go on
$(addprefix signoff-layout-,$(SIGNOFF_LAYOUTS)): signoff-layout-%:
	@mkdir -p $(RELEASE_DIR)
	@echo "Sign-off of $* started, log in $(RELEASE_DIR)/$*.log"
	@$(MAKE) --no-print-directory $(call layout_goal,$*) > $(RELEASE_DIR)/$*.log 2>&1; echo $$? > $(RELEASE_DIR)/$*.status
	@echo "Sign-off of $* ended with exit status $$(cat $(RELEASE_DIR)/$*.status)"

signoff-revision: views
	@echo "Sign-off run, log in $(BUILD)/signoff.log"
	signoff run $(SIGNOFF_CONFIG) -D rev=$(SIGNOFF_REV) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1; echo $$? > $(BUILD)/signoff.status
	@grep -E "^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF)" $(BUILD)/signoff.log || tail -20 $(BUILD)/signoff.log
	@failed=0; for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	  echo "Own checks: $$failed of $(words $(SIGNOFF_CHECKS)) failed"; \
	  status=$$(cat $(BUILD)/signoff.status); \
	  echo "Sign-off run exit status $$status"; \
	  test $$status -eq 0 -a $$failed -eq 0

# Flow through global placement and stitching, held to constraints, macros and supplies
ci-flow: $(BUILD)/scan_stitch.stamp
	@for mode in func shift; do \
	  echo "CI flow: checking the $$mode mode"; \
	  sdc=$$(test $$mode = func && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	  CHECK_MODE=$$mode CHECK_SDC=$$sdc $(PNR_RUN) flow/ci_checks.tcl > $(BUILD)/ci_checks_$$mode.log 2>&1; \
	  grep -E "^(Reading|Checked|FAIL|CI checks)" $(BUILD)/ci_checks_$$mode.log; \
	  if grep -E "not found|ERROR" $(BUILD)/ci_checks_$$mode.log; then echo "CI flow: a constraint names nothing or a check broke"; exit 1; fi; \
	  grep -q "CI checks passed" $(BUILD)/ci_checks_$$mode.log || { echo "CI flow: FAILED in $$mode"; exit 1; }; \
	done
	@echo "CI flow: passed"

# Floorplan and scan targets on the stitched design
check-floorplan: $(BUILD)/scan_stitch.stamp
	CHECK_DEF=$(BUILD)/scan_stitch.def openroad -no_splash -exit scripts/check_floorplan.tcl

# The same check must refuse a layout with one SRAM rotated
check-floorplan-bad: $(BUILD)/scan_stitch.stamp
	sed -E '0,/u_corner_turn.u_bank_a0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist \+ (FIXED|FIRM|PLACED) \( ([0-9]+) ([0-9]+) \) N/s//u_corner_turn.u_bank_a0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + \1 ( \2 \3 ) S/' \
	  $(BUILD)/scan_stitch.def > $(BUILD)/rotated.def
	@if cmp -s $(BUILD)/scan_stitch.def $(BUILD)/rotated.def; then echo "no macro was rotated"; exit 1; fi
	@if CHECK_DEF=$(BUILD)/rotated.def openroad -no_splash -exit scripts/check_floorplan.tcl; then \
	  echo "The floorplan check passed a rotated SRAM"; exit 1; \
	else \
	  echo "The floorplan check refused the rotated SRAM, as it must"; \
	fi

clean-flow:
	rm -rf $(BUILD)

# ECO 1 on the released layouts
include eco/eco1.mk

# The low-power spin and its own bench
include lp/lp.mk
include tests/lp/lp.mk

# The 163.84 MHz grade
include scripts/grade164.mk
include tests/grade164/grade.mk

# ECO 2 on the grade's spare cells
include eco/eco2.mk

# Framing around CTRL.enable, on every source set
include tests/framing/framing.mk

# The released views against this build's, file by file, for every layout of release 3.1
BUILD_ROOT ?= build
RELEASE_SUMS = python3 scripts/check_release_sums.py --build-root $(BUILD_ROOT)
RELEASE_BUILDS := Base Final "Base ECO 1" "Final ECO 1" "Grade base" "Grade final" "ECO 2 base" "ECO 2 final" "Spin base" \
  "Spin final"
.PHONY: check-release-sums check-release-sums-bad
check-release-sums:
	$(RELEASE_SUMS) --release "Release 3.1" --builds $(RELEASE_BUILDS)

# The same comparison must refuse notes with one checksum changed
check-release-sums-bad:
	@mkdir -p $(BUILD_ROOT)/release-sums-bad
	@awk '/^Release 3.1$$/ { inside = 1 } inside && !done && / feldspar_bf.lef$$/ { sub(/[0-9a-f]+/, "0000000000000000000000000000000000000000000000000000000000000000"); done = 1 } { print }' \
	  doc/release.rst > $(BUILD_ROOT)/release-sums-bad/release.rst
	@if cmp -s doc/release.rst $(BUILD_ROOT)/release-sums-bad/release.rst; then echo "check-release-sums-bad: no checksum was changed"; exit 1; fi
	@if $(RELEASE_SUMS) --notes $(BUILD_ROOT)/release-sums-bad/release.rst --release "Release 3.1" --builds Base; then \
	  echo "check-release-sums-bad: FAILED, a changed checksum passed"; exit 1; \
	else echo "check-release-sums-bad: the changed checksum was refused, as it must be"; fi

# Power window of every sign-off configuration
include scripts/power.mk
