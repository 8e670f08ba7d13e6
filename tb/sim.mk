# Top-level testbench runs

# Revision and its macros; the top Makefile sets both, a direct call reads the design description
REV ?= base
ifeq ($(origin REV_DEFINES),undefined)
REV_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["defines"]))' designs/$(REV).json)
endif
TB_DEFINES := $(foreach name,$(REV_DEFINES),+define+$(name))

TB_BUILD  := build/tb/$(REV)
TB_BINARY := $(TB_BUILD)/verilator/feldspar_bf_tb
TB_PERIOD := 7.1806
TB_LIMIT  := 120
TB_EXTRA  :=

# One entry a run: plusargs without their plus signs, joined by commas
TB_RUNS := \
  test=workload \
  test=bubbles,seed=1 \
  test=backpressure,seed=1 \
  test=backpressure,seed=2,case=extreme \
  test=gaps \
  test=malformed \
  test=calzone \
  test=levels \
  test=rst \
  test=hrst \
  test=enable \
  test=registers

TB_SOURCES := tb/files.f designs/$(REV).json $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)

.PHONY: sim sim-team

$(TB_BINARY): $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	@echo "tb: building the $(REV) bench with Verilator$(if $(REV_DEFINES), ($(REV_DEFINES)))"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(TB_DEFINES) \
	  --top-module feldspar_bf_tb -f tb/files.f -j 4 --Mdir $(TB_BUILD)/verilator -o feldspar_bf_tb \
	  > $(TB_BUILD)/verilator.log 2>&1 || { tail -n 20 $(TB_BUILD)/verilator.log; exit 1; }

# Run every entry, print each verdict and fail if any run fails; Verilator's own
# closing lines start with a dash and are skipped when the verdict is read
sim: $(TB_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(TB_BUILD)/$$(echo "$$run" | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  timeout $(TB_LIMIT) $(TB_BINARY) $$plusargs +period_ns=$(TB_PERIOD) +verilator+quiet \
	    +verilator+error+limit+100 $(TB_EXTRA) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); verdict="BENCH FAIL"; fi; \
	  printf 'tb: %-40s %-10s %6.1f s  %s\n' "$$run" "$$verdict" "$$seconds" \
	    "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "tb: $(REV): $$(echo "$$(date +%s.%N) - $$total_start" | bc) s in all, $$failed of $(words $(TB_RUNS)) runs failed"; \
	test $$failed -eq 0

# The same runs in the team simulator; the tools include gives SIM_BENCH, its
# command line up to the plusargs
sim-team:
	@if [ -z "$(SIM_BENCH)" ]; then echo "tb: SIM_BENCH is not set; include the tools make include"; exit 1; fi
	@mkdir -p $(TB_BUILD)/team
	@echo "tb: running the $(REV) bench in the team simulator$(if $(REV_DEFINES), ($(REV_DEFINES)))"
	@failed=0; \
	for run in $(TB_RUNS); do \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(TB_BUILD)/team/$$(echo "$$run" | tr '=,' '-_').log; \
	  $(SIM_BENCH) $(TB_DEFINES) $$plusargs +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(tail -n 1 $$log); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); verdict="BENCH FAIL"; fi; \
	  printf 'tb: %-40s %s\n' "$$run" "$$verdict"; \
	done; \
	echo "tb: $(REV): $$failed of $(words $(TB_RUNS)) runs failed"; \
	test $$failed -eq 0
