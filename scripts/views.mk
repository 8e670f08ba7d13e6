# Hand-off views and their read-back check

# Views, each corner's timing model and each mode's constraints from a session of their own
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# The router's own models are kept: OpenROAD's, tried in their place, missed the block's timing by up to 0.36 ns (runs/2026-12-20-views.rst)
$(VIEWS)/feldspar_bf_%.lib: $(BUILD)/final.stamp flow/views_timing.tcl flow/settings.tcl $(GRADE_SETTINGS) tools/layout_hooks.tcl $(FUNC_SDC)
	@mkdir -p $(VIEWS)
	@echo "Writing the $* timing model"
	VIEW_CORNER=$* $(PNR_RUN) flow/views_timing.tcl > $(VIEWS)/views_$*.log 2>&1 || { tail -20 $(VIEWS)/views_$*.log; exit 1; }
$(VIEWS)/feldspar_bf.lef: $(BUILD)/final.stamp flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)
	@echo "Writing the abstract and the netlist with supplies"
	$(PNR_RUN) flow/views.tcl > $(VIEWS)/views_abstract.log 2>&1 || { tail -20 $(VIEWS)/views_abstract.log; exit 1; }
$(VIEWS)/feldspar_bf_pg.v: $(VIEWS)/feldspar_bf.lef
$(VIEWS)/feldspar_bf_%.sdc: $(BUILD)/final.stamp flow/views.tcl flow/settings.tcl $(GRADE_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(VIEWS)
	@echo "Writing the $* constraints"
	VIEW_MODE=$* $(PNR_RUN) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 || { tail -20 $(VIEWS)/views_$*.log; exit 1; }
$(VIEWS)/feldspar_bf.v: $(BUILD)/final.stamp
	cp $(BUILD)/final/feldspar_bf.v $@
$(VIEWS)/feldspar_bf_typ.spef: $(BUILD)/final.stamp
	cp $(BUILD)/final/feldspar_bf.spef $@
$(VIEWS)/feldspar_bf_%.spef: $(BUILD)/final.stamp
	cp $(BUILD)/final/feldspar_bf_$*.spef $@
$(VIEWS)/feldspar_bf.gds: $(BUILD)/gds.stamp
	cp $(FINISH_GDS) $@

lib: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/feldspar_bf_$(corner).lib)
lef: $(VIEWS)/feldspar_bf.lef
sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS)/feldspar_bf_$(mode).sdc)
netlist: $(VIEWS)/feldspar_bf.v $(VIEWS)/feldspar_bf_pg.v
spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/feldspar_bf_$(corner).spef)
views: lib lef sdc netlist spef $(VIEWS)/feldspar_bf.gds
	@ls -l $(VIEWS)

# Read-back check: the views as a chip top reads them, against the routed block at each corner
.PHONY: check-views check-views-bad
CHECK_VIEWS_DIR := $(BUILD)/check_views
CHECK_VIEWS_CORNERS ?= $(VIEW_CORNERS)
CHECK_VIEWS_LEF ?= $(VIEWS)/feldspar_bf.lef
CHECK_VIEWS_LIB ?= $(VIEWS)/feldspar_bf_%.lib
CHECK_VIEWS_OUT ?= $(CHECK_VIEWS_DIR)
CHECK_VIEWS_RUN = python3 scripts/check_views.py run --views $(VIEWS) --final $(BUILD)/final --out $(CHECK_VIEWS_OUT) \
  --lef $(CHECK_VIEWS_LEF) --lib $(CHECK_VIEWS_LIB) --corners "$(CHECK_VIEWS_CORNERS)"

check-views:
	@$(CHECK_VIEWS_RUN)

# The same check must refuse a LEF with one pin moved by a track and a model with one setup arc 0.1 ns late
BAD_VIEWS := $(BUILD)/check_views_bad
check-views-bad:
	@mkdir -p $(BAD_VIEWS)
	@test -s $(VIEWS)/feldspar_bf.lef -a -s $(VIEWS)/feldspar_bf_typ.lib || { echo "check-views-bad: no views in $(VIEWS)"; exit 1; }
	python3 scripts/check_views.py spoil $(VIEWS)/feldspar_bf.lef $(VIEWS)/feldspar_bf_typ.lib $(BAD_VIEWS)
	@$(MAKE) --no-print-directory check-views CHECK_VIEWS_CORNERS=typ CHECK_VIEWS_OUT=$(BAD_VIEWS) \
	  CHECK_VIEWS_LEF=$(BAD_VIEWS)/feldspar_bf.lef CHECK_VIEWS_LIB=$(BAD_VIEWS)/feldspar_bf_%.lib > $(BAD_VIEWS)/check.log 2>&1; \
	  status=$$?; grep -E "^(pins: beam_valid|liberty typ: beam_ready +setup|pins: [A-Z]|liberty typ: [A-Z0-9]|check-views)" $(BAD_VIEWS)/check.log; \
	  if [ $$status -ne 0 ] && grep -q "^pins: beam_valid differs" $(BAD_VIEWS)/check.log \
	    && grep -Eq "^liberty typ: beam_ready +setup +clk +rise .* FAIL$$" $(BAD_VIEWS)/check.log \
	    && ! grep -q "^check-views: PASS" $(BAD_VIEWS)/check.log; then \
	    echo "check-views-bad: the check refused the moved pin and the changed arc, as it must"; \
	  else \
	    echo "check-views-bad: FAILED, the check did not refuse both (exit $$status)"; exit 1; \
	  fi
