# 163.84 MHz grade: the released bench with its ECO 1 tests, run on the grade's RTL

GRADE_SRC := build/164/src
GRADE_PERIOD := 6.1035

.PHONY: grade-src sim-164 signoff-164

# The patched bench, vectors and model of ECO 1, with the grade's own sources
$(GRADE_SRC)/copied.stamp: $(ECO1_SRC)/patched.stamp $(RTL)
	@echo "164: copying the ECO 1 bench and the RTL to $(GRADE_SRC)"
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp -r $(ECO1_SRC)/tb $(ECO1_SRC)/tests $(ECO1_SRC)/model $(ECO1_SRC)/designs $(GRADE_SRC)/
	@cp -r rtl $(GRADE_SRC)/
	@touch $@

# The grade bench's race vectors go with them, since sign-off runs that bench as an extra bench
grade-src: $(GRADE_SRC)/copied.stamp grade164-vectors

# The bench's twelve runs at the grade's period
sim-164: $(GRADE_SRC)/copied.stamp
	@case "$(REV)" in 164-*) ;; *) echo "sim-164: REV must be 164-base or 164-final"; exit 1;; esac
	$(MAKE) --no-print-directory -C $(GRADE_SRC) -f tb/sim.mk sim REV=$(REV) TB_PERIOD=$(GRADE_PERIOD)

# Whole sign-off of a grade revision: the released layout of the same revision, which the drop-in checks read,
# then the grade's flow, views, one sign-off run and the own checks
signoff-164: grade-src
	@case "$(REV)" in 164-*) ;; *) echo "signoff-164: REV must be 164-base or 164-final"; exit 1;; esac
	$(MAKE) --no-print-directory REV=$(SIGNOFF_REV) final
	$(MAKE) --no-print-directory signoff-revision
