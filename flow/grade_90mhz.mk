# Release 2.0: the 90 MHz grade. Release 1.2's RTL (the ECO's patches on the frozen RTL) with the grade's
# own patches from grade_90mhz/, built by the same stages as release 1.2 in a folder of its own, with
# the grade's settings file read after the flow's settings.

GRADE_OUT := build/grade_90mhz
GRADE_SRC := $(GRADE_OUT)/src
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade_90mhz/*.patch))
GRADE_CONFIG := signoff/karisimbi_eq_90mhz.toml
GRADE_SETTINGS := flow/grade_90mhz.tcl
GRADE_FILES := $(GRADE_SETTINGS) flow/grade_90mhz.abc grade_90mhz/pins.tcl

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-route-global grade-route grade-final \
  grade-gds grade-ci-flow grade-early grade-function grade-signoff grade-xcheck grade-xcheck-fault \
  grade-rtl-pairing grade-rtl-pairing-fault grade-scan-flush grade-scan-flush-fault

# The frozen RTL and testbench, copied, with the ECO's patches and then the grade's applied. A patch
# that does not apply cleanly stops make.
grade-src: $(GRADE_SRC)/stamp.sha

$(eval $(call stamp_rule,grade_src,$(GRADE_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)))

$(GRADE_SRC)/stamp.sha: $(STAMPS)/grade_src.sha
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -F 0 -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	! find $(GRADE_SRC) -name '*.rej' -o -name '*.orig' | grep .
	cp $(STAMPS)/grade_src.sha $@

# Each stage of the grade is the flow's own stage, run by make in the grade's folder
GRADE_MAKE = $(MAKE) FLOW_OUT=$(GRADE_OUT) FLOW_RTL="$(addprefix $(GRADE_SRC)/,$(FLOW_RTL))" \
  FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) FLOW_GRADE_FILES="$(GRADE_FILES)"

grade-synth grade-floorplan grade-place grade-cts grade-route-global grade-route grade-final grade-gds \
  grade-ci-flow: grade-%: grade-src
	$(GRADE_MAKE) $*

# The grade's flow through global placement, the first step of grade-ci-flow, on its own for CI
.PHONY: grade-place-global
grade-place-global: grade-src
	$(GRADE_MAKE) $(GRADE_OUT)/5_global_place.odb

grade-early: grade-src
	$(GRADE_MAKE) $(GRADE_OUT)/5_global_place.odb
	signoff run $(GRADE_CONFIG) --early $(GRADE_OUT)/5_global_place.odb --out build/ci/grade_early

# The grade's function checks on its patched copy (lock, design, bench at the grade's clocks,
# coverage, mutants)
grade-function: grade-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/ci/grade_function

grade-signoff: grade-src
	$(GRADE_MAKE) $(GRADE_OUT)/final.gds
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) -j 4

# The own checks on the grade: the four-state reset run and the RTL pairing on its RTL (the pairing with
# its synthesis settings), and the scan flush on its placed database
grade-xcheck grade-xcheck-fault: grade-%: grade-src
	$(MAKE) $* XCHECK_RTL_ROOT=$(GRADE_SRC)

grade-rtl-pairing grade-rtl-pairing-fault: grade-%: grade-src
	$(MAKE) $* PAIRING_RTL_ROOT=$(GRADE_SRC) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS)

grade-scan-flush grade-scan-flush-fault: grade-%: grade-src
	$(GRADE_MAKE) $*

# The clock tree and power checks on the grade's final database, with its constraints and, for the
# power check's runs, its core and front-end periods; under make signoff, the scan flush too
# (GRADE_CHECK_VARS), each check's results under the grade's folder
GRADE_SDC := constraints/karisimbi_eq_90mhz_func.sdc
GRADE_CHECK_VARS := CHECK_OUT=$(GRADE_OUT)/checks CHECK_SDC=$(GRADE_SDC) POWER_CLOCKS="--core-ns 11.111 --fe-ns 71.922" \
  CLOCK_CHECK_DATABASE=$(GRADE_OUT)/final.odb POWER_DATABASE=$(GRADE_OUT)/final.odb \
  SCAN_FLUSH_DATABASE=$(GRADE_OUT)/final.odb
.PHONY: grade-clock-check grade-clock-check-fault grade-power-ratio grade-power-ratio-fault grade-views
grade-clock-check grade-clock-check-fault grade-power-ratio grade-power-ratio-fault: grade-%: grade-src
	$(GRADE_MAKE) $*

# The grade's hand-off views, from its final database, each read back
grade-views: grade-src
	$(GRADE_MAKE) views VIEWS_OUT=$(GRADE_OUT)/views

# The grade's pins file, written again from release 1.2's final database (make signoff builds it)
.PHONY: grade-pins
grade-pins:
	PINS_DATABASE=$(ECO_OUT)/final.odb PINS_FILE=grade_90mhz/pins.tcl openroad -no_init -exit scripts/pins_from_db.tcl
