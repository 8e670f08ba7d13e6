# Low-power spin of the 139.264 MHz product

# The spin's sources: release 1.1's (the released sources with ECO 1 applied) and the spin's patches, in a copy,
# so that no released source changes
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_SRC := build/lp/src
LP_COPIED := rtl tb model tests designs

.PHONY: lp-src

$(LP_SRC)/patched.stamp: $(ECO1_SRC)/patched.stamp $(LP_PATCHES)
	@echo "Low-power spin: applying $(words $(LP_PATCHES)) patches to a copy of the 1.1 sources in $(LP_SRC)"
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r $(addprefix $(ECO1_SRC)/,$(LP_COPIED)) $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  patch --batch --quiet --no-backup-if-mismatch -p1 -d $(LP_SRC) < $$patch || { echo "Low-power spin: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

lp-src: $(LP_SRC)/patched.stamp

# Whole sign-off of a revision of the spin: the released layout of the same revision, which the drop-in checks read,
# then the spin's flow, views, one sign-off run and the own checks
.PHONY: signoff-lp
signoff-lp: lp-src
	@case "$(REV)" in lp-*) ;; *) echo "signoff-lp: REV must be lp-base or lp-final"; exit 1;; esac
	$(MAKE) --no-print-directory REV=$(SIGNOFF_REV) final
	$(MAKE) --no-print-directory signoff-revision

# Routed picture of a revision of the spin with the idle clock gate and the spare clock gates ringed
.PHONY: picture-lp
picture-lp: $(BUILD)/final.stamp
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/feldspar_bf.def PICTURE_FILE=runs/feldspar_bf_$(REV)_routed.png \
	  PICTURE_MARK="u_idle_gate.u_cell spare_gate_*_gate" openroad -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_FILE=runs/feldspar_bf_$(REV)_routed.png klayout -zz -r flow/picture_marks.py
	rm runs/feldspar_bf_$(REV)_routed.png.marks
