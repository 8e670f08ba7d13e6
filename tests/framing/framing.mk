# Extra testbench of framing around CTRL.enable

# Sources under test, the design's own files unless FRAMING_TB_RTL names a folder that holds the same names
FRAMING_TB_RTL ?=
FRAMING_TB_ROOT ?= build/framing-tb
FRAMING_TB_LIMIT := 60
FRAMING_TB_EXTRA :=
FRAMING_TB_RUNS := test=stop_short test=stop_opened
FRAMING_TB_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# Files, macros and clk period of the revision, from its design description, read only for a framing target
FRAMING_TB_DESIGN := designs/$(REV).json
ifneq ($(filter sim-framing%,$(MAKECMDGOALS)),)
FRAMING_TB_READ = $(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); $(1)' $(FRAMING_TB_DESIGN) $(FRAMING_TB_RTL))
FRAMING_TB_FILES := $(call FRAMING_TB_READ,print(" ".join(os.path.join(sys.argv[2], os.path.basename(name)) if len(sys.argv) > 2 else name for name in design["files"])))
FRAMING_TB_DEFINES := $(call FRAMING_TB_READ,print(" ".join("+define+" + name for name in design["defines"])))
FRAMING_TB_PERIOD := $(call FRAMING_TB_READ,print(design["clocks"][0]["period_ns"]))
endif

FRAMING_TB_BUILD := $(FRAMING_TB_ROOT)/$(REV)$(if $(FRAMING_TB_RTL),-$(subst /,-,$(patsubst /%,%,$(patsubst %/,%,$(FRAMING_TB_RTL)))))
FRAMING_TB_BINARY := $(FRAMING_TB_BUILD)/verilator/framing_tb
FRAMING_TB_CASES := $(foreach name,stop_short stop_opened,tests/cases/$(name)/info.hex tests/cases/final/$(name)/info.hex)

.PHONY: sim-framing sim-framing-team framing-cases framing-faulty-rtl sim-framing-faulty framing-late-rtl sim-framing-late

# The cases of both runs and their final twins, from the reference model
framing-cases:
	@python3 tests/framing/make_framing_cases.py

$(FRAMING_TB_BINARY): tests/framing/framing_tb.sv $(FRAMING_TB_DESIGN) $(wildcard $(FRAMING_TB_FILES))
	@mkdir -p $(FRAMING_TB_BUILD)
	@echo "framing bench: building the $(REV) bench on $(or $(FRAMING_TB_RTL),the design's files) ($(or $(FRAMING_TB_DEFINES),no macros))"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
	  $(FRAMING_TB_DEFINES) --top-module framing_tb $(FRAMING_TB_KIT_MODELS) tb/models/sg13g2_slgcp_1.v \
	  $(FRAMING_TB_FILES) tests/framing/framing_tb.sv \
	  -j 4 --Mdir $(FRAMING_TB_BUILD)/verilator -o framing_tb > $(FRAMING_TB_BUILD)/verilator.log 2>&1 \
	  || { tail -n 20 $(FRAMING_TB_BUILD)/verilator.log; exit 1; }

# A source set that has not been made yet (make eco1-src, eco2-src or lp-src) stops the run at its first missing file
.PHONY: framing-sources
framing-sources:
	@for file in $(FRAMING_TB_FILES); do test -f $$file || { echo "framing bench: $$file is missing"; exit 1; }; done

# Run every entry and fail if any run fails
# A run passes on exit status 0 with BENCH PASS as its last line. The simulator's own closing lines start with a dash
# and are skipped.
sim-framing: framing-sources $(FRAMING_TB_BINARY) $(FRAMING_TB_CASES)
	@failed=0; \
	for run in $(FRAMING_TB_RUNS); do \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(FRAMING_TB_BUILD)/$$(echo "$$run" | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  timeout $(FRAMING_TB_LIMIT) $(FRAMING_TB_BINARY) $$plusargs +period_ns=$(FRAMING_TB_PERIOD) +verilator+quiet \
	    +verilator+error+limit+100 $(FRAMING_TB_EXTRA) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  errors=$$(grep -c '%Error' $$log); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); verdict="BENCH FAIL"; fi; \
	  printf 'framing bench: %-12s %-17s %-10s %5.1f s  %3d errors  %s\n' "$(REV)" "$$run" "$$verdict" "$$seconds" \
	    "$$errors" "$(or $(FRAMING_TB_RTL),design files) at $(FRAMING_TB_PERIOD) ns"; \
	done; \
	echo "framing bench: $(REV): $$failed of $(words $(FRAMING_TB_RUNS)) runs failed"; \
	test $$failed -eq 0

# The same runs in the team simulator, from a file list of the same sources in the build folder
sim-framing-team: framing-sources $(FRAMING_TB_CASES)
	@if [ -z "$(SIM)" ]; then echo "framing bench: SIM is not set; include the tools make include"; exit 1; fi
	@mkdir -p $(FRAMING_TB_BUILD)/team
	@printf '%s\n' +define+FUNCTIONAL $(FRAMING_TB_DEFINES) $(FRAMING_TB_KIT_MODELS) tb/models/sg13g2_slgcp_1.v \
	  $(FRAMING_TB_FILES) tests/framing/framing_tb.sv > $(FRAMING_TB_BUILD)/team/files.f
	@echo "framing bench: running the $(REV) bench in the team simulator"
	@failed=0; \
	for run in $(FRAMING_TB_RUNS); do \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(FRAMING_TB_BUILD)/team/$$(echo "$$run" | tr '=,' '-_').log; \
	  timeout $(FRAMING_TB_LIMIT) $(call SIM_RUN,$(FRAMING_TB_BUILD)/team/files.f,framing_tb) $$plusargs \
	    +period_ns=$(FRAMING_TB_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(tail -n 1 $$log); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); verdict="BENCH FAIL"; fi; \
	  printf 'framing bench: %-12s %-17s %s (team simulator)\n' "$(REV)" "$$run" "$$verdict"; \
	done; \
	echo "framing bench: $(REV) in the team simulator: $$failed of $(words $(FRAMING_TB_RUNS)) runs failed"; \
	test $$failed -eq 0

# Copy rtl/ with the calibration input from before 4041bb2, which the bench must refuse
FRAMING_TB_FAULTY_COMMIT ?= 4041bb2^
FRAMING_TB_FAULTY_RTL := $(FRAMING_TB_ROOT)/faulty/rtl
framing-faulty-rtl:
	@rm -rf $(FRAMING_TB_FAULTY_RTL)
	@mkdir -p $(FRAMING_TB_FAULTY_RTL)
	@cp rtl/*.sv $(FRAMING_TB_FAULTY_RTL)/
	@git show $(FRAMING_TB_FAULTY_COMMIT):rtl/calibration_input.sv > $(FRAMING_TB_FAULTY_RTL)/calibration_input.sv
	@if cmp -s rtl/calibration_input.sv $(FRAMING_TB_FAULTY_RTL)/calibration_input.sv; then \
	  echo "framing bench: the faulty calibration input equals rtl/"; exit 1; fi
	@echo "framing bench: rtl/ with calibration_input.sv of $(FRAMING_TB_FAULTY_COMMIT) in $(FRAMING_TB_FAULTY_RTL)"

# Pass only when stop_short ends in BENCH FAIL on that copy, for a REV whose sources are in rtl/. A failed build or a run
# without a verdict fails the target.
FRAMING_TB_REFUSED = $(FRAMING_TB_ROOT)/$(REV)-$(subst /,-,$(1))/test-$(2).log
sim-framing-faulty: framing-faulty-rtl
	@rm -f $(call FRAMING_TB_REFUSED,$(FRAMING_TB_FAULTY_RTL),stop_short)
	@if $(MAKE) --no-print-directory sim-framing FRAMING_TB_RTL=$(FRAMING_TB_FAULTY_RTL) FRAMING_TB_RUNS=test=stop_short; then \
	  echo "sim-framing-faulty: FAIL, the faulty calibration input passed"; exit 1; \
	elif grep -qx 'BENCH FAIL' $(call FRAMING_TB_REFUSED,$(FRAMING_TB_FAULTY_RTL),stop_short) 2>/dev/null; then \
	  echo "sim-framing-faulty: PASS, the faulty calibration input was refused"; \
	else echo "sim-framing-faulty: FAIL, the run on the faulty copy gave no verdict"; exit 1; fi

# Copy rtl/ with the frame opened by CTRL.enable after the zero fill rather than on the edge that transferred its first
# sample, which the bench must also refuse
FRAMING_TB_LATE_RTL := $(FRAMING_TB_ROOT)/late/rtl
framing-late-rtl:
	@rm -rf $(FRAMING_TB_LATE_RTL)
	@mkdir -p $(FRAMING_TB_LATE_RTL)
	@cp rtl/*.sv $(FRAMING_TB_LATE_RTL)/
	@sed -i 's/assign opens = head.first & head.enabled;/assign opens = head.first \& enable;/' \
	  $(FRAMING_TB_LATE_RTL)/calibration_input.sv
	@if cmp -s rtl/calibration_input.sv $(FRAMING_TB_LATE_RTL)/calibration_input.sv; then \
	  echo "framing bench: the opening condition of rtl/calibration_input.sv was not changed"; exit 1; fi
	@echo "framing bench: rtl/ with the frame opened by the enable after the fill in $(FRAMING_TB_LATE_RTL)"

# Pass only when stop_opened ends in BENCH FAIL on that copy, for a REV whose sources are in rtl/
sim-framing-late: framing-late-rtl
	@rm -f $(call FRAMING_TB_REFUSED,$(FRAMING_TB_LATE_RTL),stop_opened)
	@if $(MAKE) --no-print-directory sim-framing FRAMING_TB_RTL=$(FRAMING_TB_LATE_RTL) FRAMING_TB_RUNS=test=stop_opened; then \
	  echo "sim-framing-late: FAIL, the late opening decision passed"; exit 1; \
	elif grep -qx 'BENCH FAIL' $(call FRAMING_TB_REFUSED,$(FRAMING_TB_LATE_RTL),stop_opened) 2>/dev/null; then \
	  echo "sim-framing-late: PASS, the late opening decision was refused"; \
	else echo "sim-framing-late: FAIL, the run on the late copy gave no verdict"; exit 1; fi
