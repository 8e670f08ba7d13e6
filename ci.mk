# Continuous integration

CI_OUT := build/ci/$(REV)

.PHONY: ci ci-revision ci-model ci-units ci-signoff ci-early ci-eco1 ci-eco2 ci-sources

# Run every CI step: the model and the power window of every configuration once, then six branches side by side. Each
# revision of the 163.84 MHz grade and of the low-power spin runs its sources with mutants and coverage and its flow
# through the spare cells and placement with half of the threads; the grade adds the sources and reference proof of its
# ECO 2, the spin its own bench on that revision alone. The released revisions, whose layouts the release run holds,
# run the sources of 1.x and of ECO 1 and the framing bench. Outputs that two branches share, the grade bench's vectors, are made before the
# branches start, and no branch builds into another's folder.
# A branch stops at its first failure.
# The bad twins of the ECO 2 reference proofs run after the branches, side by side with four threads each and nothing
# else on the machine: the equivalence checker's search for a difference is bounded by time, and beside the six branches
# it has ended undecided, which counts as a failure (an undecided refusal is never a pass).
CI_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
ci: ci-model eco1-src grade-src eco2-src lp-src
	$(MAKE) --no-print-directory THREADS=4 check-power-window check-power-window-bad
	$(MAKE) --no-print-directory grade164-vectors
	$(MAKE) --no-print-directory --output-sync=recurse -j 6 ci-branch-164-base ci-branch-164-final ci-branch-lp-base ci-branch-lp-final \
	  ci-released-base ci-released-final
	$(MAKE) --no-print-directory --output-sync=recurse -j 2 ci-eco2-bad-164-base ci-eco2-bad-164-final
	@echo "CI: all steps passed for the grade's and the spin's revisions and for the released revisions and their ECOs"

ci-branch-%:
	$(MAKE) --no-print-directory REV=$* THREADS=$(CI_THREADS) ci-revision

ci-eco2-bad-%:
	@echo "CI: the $* ECO 2 reference proof must refuse its bad twin"
	$(MAKE) --no-print-directory REV=$* THREADS=4 equivalence-eco2-reference-bad

ci-released-%:
	$(MAKE) --no-print-directory REV=$* THREADS=1 ci-sources ci-eco1 sim-framing

# Steps of one revision; a grade's revision also runs the grade's own bench
ci-revision: ci-signoff ci-flow check-floorplan check-floorplan-bad equivalence ci-early $(if $(filter 164,$(GRADE)),sim-grade164 ci-eco2) $(if $(filter lp,$(GRADE)),sim-lp-$(patsubst $(GRADE)-%,%,$(REV)) sim-lp-gate-bad)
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
	signoff run $(SIGNOFF_CONFIG) -D rev=$(SIGNOFF_REV) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/signoff -j $(THREADS)

# Lock, design and bench alone
ci-sources:
	@mkdir -p $(CI_OUT)
	@echo "CI: sign-off of the $(REV) sources, lock, design and bench"
	signoff run $(SIGNOFF_CONFIG) -D rev=$(SIGNOFF_REV) --only lock,design,bench --out $(CI_OUT)/sources -j $(THREADS)

# Constraints and taps on the placed DEF of the CI flow
ci-early: $(BUILD)/scan_stitch.stamp
	@mkdir -p $(CI_OUT)
	@echo "CI: early sign-off of the $(REV) stitched placement"
	signoff run $(SIGNOFF_CONFIG) -D rev=$(SIGNOFF_REV) --early $(BUILD)/scan_stitch.def --out $(CI_OUT)/early -j $(THREADS)

# Lock, design and bench of the ECO 1 configuration, on the patched copy of the sources
ci-eco1: eco1-src
	@mkdir -p $(CI_OUT)
	@echo "CI: sign-off of the $(REV) ECO 1 sources"
	signoff run signoff/feldspar_bf_eco1.toml -D rev=$(REV) --only lock,design,bench --out $(CI_OUT)/eco1 -j $(THREADS)

# Lock, design and bench of the ECO 2 configuration, on the patched copy of the grade's sources, and the proof of
# its reference netlist; the proof's bad twin runs after the branches (ci-eco2-bad-%)
ci-eco2: eco2-src
	@mkdir -p $(CI_OUT)
	@echo "CI: sign-off of the $(REV) ECO 2 sources"
	signoff run signoff/feldspar_bf_eco2.toml -D rev=$(SIGNOFF_REV) --only lock,design,bench --out $(CI_OUT)/eco2 -j $(THREADS)
	@echo "CI: the $(REV) ECO 2 reference against the patched RTL"
	$(MAKE) --no-print-directory equivalence-eco2-reference
