# Continuous integration

CI_OUT := build/ci/$(REV)

.PHONY: ci ci-revision ci-model ci-units ci-signoff ci-early

# Run every CI step for both revisions, stopping at the first failure
ci: ci-model
	$(MAKE) --no-print-directory REV=base ci-revision
	$(MAKE) --no-print-directory REV=final ci-revision
	@echo "CI: all steps passed for both revisions"

# Steps of one revision
ci-revision: ci-signoff ci-flow check-floorplan check-floorplan-bad equivalence ci-early
	@echo "CI: all steps passed for the $(REV) revision"

# Check the reference model
ci-model:
	@echo "CI: reference model tests"
	python3 model/test_model.py

# Run the unit benches of the RTL authors
ci-units:
	@for unit in fft corner_turn front ahb; do \
	  echo "CI: unit bench $$unit"; \
	  tests/unit/$$unit/run.sh || exit 1; \
	done

# Lock, design, bench, mutants and coverage in sign-off
ci-signoff:
	@mkdir -p $(CI_OUT)
	@echo "CI: sign-off of the $(REV) sources"
	signoff run signoff/feldspar_bf.toml -D rev=$(REV) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/signoff -j $(THREADS)

# Constraints and taps on the placed DEF of the CI flow
ci-early: $(BUILD)/scan_stitch.stamp
	@mkdir -p $(CI_OUT)
	@echo "CI: early sign-off of the $(REV) stitched placement"
	signoff run signoff/feldspar_bf.toml -D rev=$(REV) --early $(BUILD)/scan_stitch.def --out $(CI_OUT)/early -j $(THREADS)
