# Extra testbench of the 163.84 MHz grade

# The grade's revisions only; GRADE_RTL points the bench at another copy of the sources
GRADE_TB_RTL ?= rtl
GRADE_TB_PORTS_ONLY ?=
GRADE_TB_BUILD := build/grade164/$(REV)$(if $(filter-out rtl,$(GRADE_TB_RTL)),-$(notdir $(GRADE_TB_RTL)))$(if $(GRADE_TB_PORTS_ONLY),-ports)
GRADE_TB_BINARY := $(GRADE_TB_BUILD)/verilator/grade_tb
GRADE_TB_VECTORS := build/grade164/vectors
GRADE_TB_PERIOD := 6.1035
GRADE_TB_LIMIT := 60
GRADE_TB_EXTRA :=
GRADE_TB_SOURCES := tests/grade164/files.f tests/grade164/grade_tb.sv tests/grade164/grade_tests.svh \
  designs/$(REV).json $(wildcard $(GRADE_TB_RTL)/*.sv)

# One entry a run: plusargs without their plus signs, joined by commas
GRADE_TB_RUNS := \
  test=flag \
  test=latency \
  test=freeze,seed=1 \
  test=freeze,seed=2 \
  test=race,seed=1 \
  test=race,seed=2 \
  test=race,seed=3

# The flag's register flop is the only point inside the block that the bench observes. Sources without it
# are built without the probe, and every check of the set edge then fails.
# GRADE_TB_PORTS_ONLY=1 builds the form that sign-off runs, which judges the flag by STATUS reads alone.
GRADE_TB_PROBE = $(if $(GRADE_TB_PORTS_ONLY),+define+GRADE_PORTS_ONLY,$(if $(shell grep -ls 'status_calibration_saturation' $(GRADE_TB_RTL)/register_file.sv),+define+GRADE_PROBE))

.PHONY: sim-grade164 grade164-vectors grade164-release-rtl grade164-eco1-rtl grade164-mutants

$(GRADE_TB_VECTORS)/stamp: tests/grade164/make_race.py $(wildcard model/*.py)
	@mkdir -p $(GRADE_TB_VECTORS)
	@python3 tests/grade164/make_race.py $(GRADE_TB_VECTORS) > $(GRADE_TB_VECTORS)/make_race.log 2>&1 \
	  || { tail -n 20 $(GRADE_TB_VECTORS)/make_race.log; exit 1; }
	@touch $@

grade164-vectors: $(GRADE_TB_VECTORS)/stamp

$(GRADE_TB_BINARY): $(GRADE_TB_SOURCES)
	@case "$(REV)" in 164-*) ;; *) echo "grade bench: REV must be 164-base or 164-final"; exit 1;; esac
	@mkdir -p $(GRADE_TB_BUILD)
	@echo "grade bench: building the $(REV) bench on $(GRADE_TB_RTL) ($(REV_DEFINES)$(if $(GRADE_TB_PORTS_ONLY), ports only,$(if $(GRADE_TB_PROBE), with the flag probe)))"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  $(foreach name,$(REV_DEFINES),+define+$(name)) $(GRADE_TB_PROBE) --top-module grade_tb \
	  -f tests/grade164/files.f $(sort $(wildcard $(GRADE_TB_RTL)/*.sv)) -Itests/grade164 -j 4 \
	  --Mdir $(GRADE_TB_BUILD)/verilator -o grade_tb > $(GRADE_TB_BUILD)/verilator.log 2>&1 \
	  || { tail -n 20 $(GRADE_TB_BUILD)/verilator.log; exit 1; }

# Run every entry and fail if any run fails; a run passes on exit status 0 with BENCH PASS as the
# last verdict line that it printed
sim-grade164: $(GRADE_TB_BINARY) $(GRADE_TB_VECTORS)/stamp
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(GRADE_TB_RUNS); do \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(GRADE_TB_BUILD)/$$(echo "$$run" | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  timeout $(GRADE_TB_LIMIT) $(GRADE_TB_BINARY) $$plusargs +period_ns=$(GRADE_TB_PERIOD) \
	    +vectors=$(GRADE_TB_VECTORS) $(GRADE_TB_EXTRA) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  errors=$$(grep -c ' ERROR ' $$log); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); verdict="BENCH FAIL"; fi; \
	  printf 'grade bench: %-22s %-10s %5.1f s  %3d errors  %s\n' "$$run" "$$verdict" "$$seconds" "$$errors" \
	    "$$(grep -h '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	done; \
	echo "grade bench: $(REV) on $(GRADE_TB_RTL): $$(echo "$$(date +%s.%N) - $$total_start" | bc) s in all, $$failed of $(words $(GRADE_TB_RUNS)) runs failed"; \
	test $$failed -eq 0

# Sources that the grade's figures must refuse: release 1.1, and ECO 1 with the 1.x pipeline
GRADE_TB_RELEASE ?= 3382a7f
grade164-release-rtl:
	@rm -rf build/grade164/release-rtl build/grade164/release-tree
	@mkdir -p build/grade164/release-tree
	@git archive $(GRADE_TB_RELEASE) rtl | tar -x -C build/grade164/release-tree
	@mv build/grade164/release-tree/rtl build/grade164/release-rtl
	@rm -rf build/grade164/release-tree
	@echo "grade bench: sources of $(GRADE_TB_RELEASE) in build/grade164/release-rtl"

grade164-eco1-rtl: grade164-release-rtl
	@rm -rf build/grade164/eco1-rtl
	@cp -r build/grade164/release-rtl build/grade164/eco1-rtl
	@patch --batch --quiet --no-backup-if-mismatch -p2 -d build/grade164/eco1-rtl < eco/eco1/rtl.patch
	@echo "grade bench: ECO 1 sources in build/grade164/eco1-rtl"

# Copies of the grade's RTL with a faulty STATUS.calibration_saturation: set one edge late, or cleared by a
# clear in the same cycle as a set
grade164-mutants:
	@python3 tests/grade164/flag_mutants.py rtl build/grade164
