# Extra testbench of the low-power spin

# Sources under test, revisions, and where the benches are built
LP_RTL ?= build/lp/src/rtl
LP_TB_REVISIONS ?= base final
LP_TB_ROOT ?= build/lp-tb
LP_TB_PORTS_ONLY ?=
LP_TB_PERIOD := 7.1806
LP_TB_LIMIT := 120
LP_TB_EXTRA :=
LP_TB_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
LP_TB_SOURCES := tests/lp/lp_tb.sv tests/lp/lp_tests.svh tb/models/sg13g2_slgcp_1.v $(wildcard $(LP_RTL)/*.sv)
LP_TB_CASE := tests/cases/lp/stopped/info.hex tests/cases/lp/final/stopped/info.hex

# One entry a run: plusargs without their plus signs, joined by commas
LP_TB_RUNS := \
  test=shut_frame \
  test=held_sample \
  test=reset_stopped \
  test=waited_read \
  test=stopped_writes \
  test=drain_backpressure

# The probe reads the idle gate's clock, so sources without the gate are built without it.
# LP_TB_PORTS_ONLY=1 builds the form that sign-off runs.
LP_TB_PROBE = $(if $(LP_TB_PORTS_ONLY),,$(if $(shell grep -ls 'u_idle_gate' $(LP_RTL)/feldspar_bf.sv),+define+LP_PROBE))
LP_TB_FOLDER = $(LP_TB_ROOT)/$(subst /,-,$(patsubst /%,%,$(patsubst %/,%,$(LP_RTL))))/$(1)$(if $(LP_TB_PORTS_ONLY),-ports)
LP_TB_DEFINES = $(shell python3 -c 'import json, sys; print(" ".join("+define+" + name for name in json.load(open(sys.argv[1]))["defines"]))' designs/$(1).json)

.PHONY: sim-lp lp-case $(addprefix sim-lp-,$(LP_TB_REVISIONS))

# The stopped case and its final twin, from the reference model
lp-case:
	@python3 tests/lp/make_stopped_case.py tests/cases/lp

# Build one revision's bench into its folder
define LP_TB_BUILD_RULE
$(call LP_TB_FOLDER,$(1))/verilator/lp_tb: $(LP_TB_SOURCES)
	@test -d $(LP_RTL) || { echo "lp bench: no sources in $(LP_RTL)"; exit 1; }
	@mkdir -p $(call LP_TB_FOLDER,$(1))
	@echo "lp bench: building the $(1) bench on $(LP_RTL)$(if $(LP_TB_PROBE), with the gate probe, ports only)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
	  $(call LP_TB_DEFINES,$(1)) $(LP_TB_PROBE) --top-module lp_tb -Itests/lp \
	  $(LP_TB_KIT_MODELS) tb/models/sg13g2_slgcp_1.v $(sort $(wildcard $(LP_RTL)/*.sv)) tests/lp/lp_tb.sv \
	  -j 4 --Mdir $(call LP_TB_FOLDER,$(1))/verilator -o lp_tb > $(call LP_TB_FOLDER,$(1))/verilator.log 2>&1 \
	  || { tail -n 20 $(call LP_TB_FOLDER,$(1))/verilator.log; exit 1; }

# Run every entry and fail if any run fails; a run passes on exit status 0 with LP PASS as its last verdict
sim-lp-$(1): $(call LP_TB_FOLDER,$(1))/verilator/lp_tb $(LP_TB_CASE)
	@failed=0; total_start=$$$$(date +%s.%N); \
	for run in $(LP_TB_RUNS); do \
	  plusargs=$$$$(echo "+$$$$run" | sed 's/,/ +/g'); \
	  log=$(call LP_TB_FOLDER,$(1))/$$$$(echo "$$$$run" | tr '=,' '-_').log; \
	  start=$$$$(date +%s.%N); \
	  timeout $(LP_TB_LIMIT) $(call LP_TB_FOLDER,$(1))/verilator/lp_tb $$$$plusargs +period_ns=$(LP_TB_PERIOD) \
	    $(LP_TB_EXTRA) > $$$$log 2>&1; \
	  status=$$$$?; \
	  seconds=$$$$(echo "$$$$(date +%s.%N) - $$$$start" | bc); \
	  verdict=$$$$(grep -E '^LP (PASS|FAIL) ' $$$$log | tail -n 1 | cut -d' ' -f1,2); \
	  errors=$$$$(grep -c ': ERROR ' $$$$log); \
	  if [ $$$$status -ne 0 ] || [ "$$$$verdict" != "LP PASS" ]; then failed=$$$$((failed + 1)); verdict="LP FAIL"; fi; \
	  printf 'lp bench: %-5s %-26s %-8s %6.1f s  %3d errors  %s\n' "$(1)" "$$$$run" "$$$$verdict" "$$$$seconds" \
	    "$$$$errors" "$$$$(grep -h '^FIGURE' $$$$log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	done; \
	echo "lp bench: $(1) on $(LP_RTL): $$$$(echo "$$$$(date +%s.%N) - $$$$total_start" | bc) s in all, $$$$failed of $(words $(LP_TB_RUNS)) runs failed"; \
	test $$$$failed -eq 0
endef
$(foreach revision,$(LP_TB_REVISIONS),$(eval $(call LP_TB_BUILD_RULE,$(revision))))

# Both revisions; make -k runs the second after a failure of the first
sim-lp: $(addprefix sim-lp-,$(LP_TB_REVISIONS))

# The probe must refuse an idle gate that never shuts: a copy of the sources with its enable tied high, run on one
# revision (LP_TB_BAD_REV, the revision of REV in the spin's builds) in a folder of that revision's own
LP_TB_BAD_REV = $(or $(filter base final,$(SIGNOFF_REV)),base)
LP_TB_BAD_RTL = $(LP_TB_ROOT)/gate-open-rtl-$(LP_TB_BAD_REV)
.PHONY: sim-lp-gate-bad
sim-lp-gate-bad:
	@rm -rf $(LP_TB_BAD_RTL)
	@mkdir -p $(LP_TB_BAD_RTL)
	@cp $(LP_RTL)/*.sv $(LP_TB_BAD_RTL)/
	@sed -i 's/\.enable      (datapath_enable),/.enable      (1'"'"'b1),/' $(LP_TB_BAD_RTL)/feldspar_bf.sv
	@if cmp -s $(LP_RTL)/feldspar_bf.sv $(LP_TB_BAD_RTL)/feldspar_bf.sv; then echo "sim-lp-gate-bad: the idle gate's enable was not tied"; exit 1; fi
	@if $(MAKE) --no-print-directory sim-lp-$(LP_TB_BAD_REV) LP_RTL=$(LP_TB_BAD_RTL) LP_TB_RUNS=test=shut_frame; then \
	  echo "sim-lp-gate-bad: FAIL, an idle gate that never shuts passed"; exit 1; \
	else echo "sim-lp-gate-bad: PASS, the idle gate that never shuts was refused"; fi
