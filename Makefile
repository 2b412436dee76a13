# Karisimbi-EQ

include flow/flow.mk
include flow/views.mk
include tests/equiv/equiv.mk
include flow/eco.mk
include flow/grade_90mhz.mk
include flow/spares.mk

SIGNOFF_CONFIG := signoff/karisimbi_eq.toml
# Folder of the own checks' results, the functional constraints that the clock and power checks read,
# and the core and front-end periods of the power check's runs: a grade's under make signoff
CHECK_OUT ?= build
CHECK_SDC ?= constraints/karisimbi_eq_func.sdc
POWER_CLOCKS ?=

# The README's test command: model tests; lock, design and bench of every configuration, with
# coverage and mutants of the 90 MHz grade; the four-state reset run and the RTL pairing on the
# grade's RTL; the bench's stop-acknowledge check on the grade's RTL with two faults planted; the
# grade's flow through global placement with its floorplan and scan rules, the scan flush, and the
# early sign-off on its placed database. Each own check also runs once on a fault planted on purpose.
# Release 1.2's flow is proved by make signoff, which rebuilds it to the bit.
#
# The patched sources and the kit views are made first, so that no two steps write them at once.
# Then make runs every step as a target of its own under build/ci/steps/, each as soon as the steps
# that it reads have ended: the grade's flow through global placement, the longest step, at the
# machine's normal priority, and every other step at a lower one, so that they fill the cores that
# the placement leaves. The steps on the placed database start when it is written, and only if its
# step passed. Each step's exit status and seconds go to STEP.rc and its output to STEP.log.
.PHONY: ci model-test function early
CI_DIR := build/ci
CI_NICE := nice -n 10
CI_STEPS := model-test function eco-function spares-design grade-function grade-xcheck grade-xcheck-fault \
  grade-rtl-pairing grade-rtl-pairing-fault route-check-fault grade-bench-control grade-stop-ack-early \
  grade-stop-ack-late grade-place grade-ci-flow grade-scan-flush grade-scan-flush-fault grade-early
$(foreach step,$(CI_STEPS),$(eval CI_$(step) := $(CI_NICE) $(MAKE) -j1 $(step)))
CI_grade-place := $(MAKE) -j1 grade-place-global

# Steps that read the grade's placed database, and only if it was written. The scan flush's fault
# run follows the flush, since both write the same scan netlist.
CI_NEEDS_grade-ci-flow := grade-place
CI_NEEDS_grade-scan-flush := grade-place
CI_NEEDS_grade-scan-flush-fault := grade-place
CI_NEEDS_grade-early := grade-place
$(CI_DIR)/steps/grade-ci-flow.rc $(CI_DIR)/steps/grade-scan-flush.rc $(CI_DIR)/steps/grade-early.rc: \
  $(CI_DIR)/steps/grade-place.rc
$(CI_DIR)/steps/grade-scan-flush-fault.rc: $(CI_DIR)/steps/grade-place.rc $(CI_DIR)/steps/grade-scan-flush.rc

$(CI_DIR)/steps/%.rc:
	@start=$$(date +%s); status=0; \
	for need in $(CI_NEEDS_$*); do \
	  if [ "$$(cut -d' ' -f1 $(CI_DIR)/steps/$$need.rc 2>/dev/null)" != 0 ]; then \
	    echo "not run, since step $$need failed" > $(CI_DIR)/steps/$*.log; status=not-run; fi; \
	done; \
	if [ $$status = 0 ]; then $(CI_$*) > $(CI_DIR)/steps/$*.log 2>&1 || status=$$?; fi; \
	echo "$$status $$(( $$(date +%s) - start ))" > $@.new; mv $@.new $@; \
	echo "ci: step $* ended ($$(cat $@))"

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)/steps
	@start=$$(date +%s); \
	$(MAKE) -j1 eco-src grade-src $(KIT_VIEWS) > $(CI_DIR)/sources.log 2>&1 || \
	  { cat $(CI_DIR)/sources.log; echo "ci: the patched sources failed"; exit 1; }; \
	$(MAKE) -k -j 20 $(foreach step,$(CI_STEPS),$(CI_DIR)/steps/$(step).rc) || true; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  read status seconds < $(CI_DIR)/steps/$$step.rc 2>/dev/null || { status="no result"; seconds=0; }; \
	  echo "== $$step"; \
	  if [ "$$status" = 0 ]; then tail -n 12 $(CI_DIR)/steps/$$step.log; echo "ci: step $$step passed in $$seconds s"; \
	    passed=$$((passed + 1)); \
	  else tail -n 200 $(CI_DIR)/steps/$$step.log; echo "ci: step $$step failed ($$status) after $$seconds s"; \
	    failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest model -q

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/ci/function

early: $(FLOW_OUT)/5_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/5_global_place.odb --out build/ci/early

.PHONY: route-check-fault
# The check that stops the detailed-routing and repair stages on routing violations, judged on planted
# router logs (tests/faults/route_violations.tcl)
route-check-fault:
	@mkdir -p build
	openroad -no_init -exit tests/faults/route_violations.tcl 2>&1 | tee build/route_check_fault.log
	grep -q "^ROUTE CHECK FAULTS PASS" build/route_check_fault.log

.PHONY: xcheck xcheck-fault

# Four-state run from a power-up reset: no control output may be unknown. XCHECK_RTL_ROOT holds the rtl/
# folder that it simulates (the ECO's patched copy under make signoff).
XCHECK_RTL_ROOT ?= .

xcheck:
	python3 scripts/xcheck.py --rtl-root $(XCHECK_RTL_ROOT) --out $(CHECK_OUT)/xcheck

# The same run on a copy of the RTL with a reset removed must end in XCHECK FAIL
xcheck-fault:
	rm -rf $(CHECK_OUT)/xcheck/fault
	mkdir -p $(CHECK_OUT)/xcheck/fault
	cp -r $(XCHECK_RTL_ROOT)/rtl $(CHECK_OUT)/xcheck/fault/
	patch -p1 -d $(CHECK_OUT)/xcheck/fault < tests/faults/xcheck_fifo_read_pointer.patch
	if python3 scripts/xcheck.py --rtl-root $(CHECK_OUT)/xcheck/fault --out $(CHECK_OUT)/xcheck/fault \
	  > $(CHECK_OUT)/xcheck/fault/xcheck.log 2>&1; then \
	  cat $(CHECK_OUT)/xcheck/fault/xcheck.log; echo "xcheck passed the RTL with a reset removed"; exit 1; fi
	cat $(CHECK_OUT)/xcheck/fault/xcheck.log
	tail -n 1 $(CHECK_OUT)/xcheck/fault/sim.log | grep "^XCHECK FAIL first unknown"

.PHONY: grade-bench-control grade-stop-ack-early grade-stop-ack-late

# The bench's stop-acknowledge check on the grade's RTL (scripts/bench_fault.py, one run of stop_fec at
# the grade's clocks), with pm_stop_ack falling one core edge before its first allowed edge after the
# request falls, and with it staying high past its last allowed edge: each run must fail first on that
# check. The same build of the RTL as it stands must pass.
BENCH_FAULT_ARGS := +test=stop_fec +period_ns=11.111 +fe_ns=71.922
BENCH_FAULT = python3 scripts/bench_fault.py --root $(GRADE_SRC) --plusargs "$(BENCH_FAULT_ARGS)" \
  --work $(CHECK_OUT)/bench_fault/$(1) $(if $(2),--patch tests/faults/$(1).patch --expect "$(2)")

grade-bench-control: grade-src
	$(call BENCH_FAULT,control)

grade-stop-ack-early: grade-src
	$(call BENCH_FAULT,stop_ack_early,^pm_stop_ack fell on core edge 3 after the request fell at )

grade-stop-ack-late: grade-src
	$(call BENCH_FAULT,stop_ack_late,^pm_stop_ack still high on core edge 5 after the request fell$$)

.PHONY: scan-flush scan-flush-fault

# Scan flush through every chain of the placed netlist, or of the final one under make signoff. A flop
# on no chain fails it, unless SCAN_EXCLUDE names it (the spare flops of release 1.3).
SCAN_FLUSH_DATABASE ?= $(FLOW_OUT)/5_global_place.odb
SCAN_EXCLUDE ?=

scan-flush: $(SCAN_FLUSH_DATABASE)
	@mkdir -p $(CHECK_OUT)/scan_flush
	SCAN_DATABASE=$(SCAN_FLUSH_DATABASE) SCAN_OUT=$(CHECK_OUT)/scan_flush SCAN_EXCLUDE="$(SCAN_EXCLUDE)" \
	  openroad -no_init -exit scripts/scan_netlist.tcl 2>&1 | tee $(CHECK_OUT)/scan_flush/netlist.log
	@test -s $(CHECK_OUT)/scan_flush/karisimbi_eq.v
	python3 tests/scan/run_flush.py $(CHECK_OUT)/scan_flush/karisimbi_eq.v $(CHECK_OUT)/scan_flush/chains.txt \
	  --work $(CHECK_OUT)/scan_flush/work 2>&1 | tee $(CHECK_OUT)/scan_flush/flush.log
	tail -n 1 $(CHECK_OUT)/scan_flush/flush.log | grep -q "^SCAN FLUSH PASS"

# The same flush with one scan input of chain 16 tied low must fail on that chain alone
scan-flush-fault: $(SCAN_FLUSH_DATABASE)
	@mkdir -p $(CHECK_OUT)/scan_flush
	SCAN_DATABASE=$(SCAN_FLUSH_DATABASE) SCAN_OUT=$(CHECK_OUT)/scan_flush SCAN_EXCLUDE="$(SCAN_EXCLUDE)" \
	  openroad -no_init -exit scripts/scan_netlist.tcl 2>&1 | tee $(CHECK_OUT)/scan_flush/netlist.log
	python3 tests/faults/scan_tie_input.py $(CHECK_OUT)/scan_flush/karisimbi_eq.v $(CHECK_OUT)/scan_flush/chain_members.txt 16 \
	  $(CHECK_OUT)/scan_flush/fault/karisimbi_eq.v
	if python3 tests/scan/run_flush.py $(CHECK_OUT)/scan_flush/fault/karisimbi_eq.v $(CHECK_OUT)/scan_flush/chains.txt \
	  --work $(CHECK_OUT)/scan_flush/fault/work > $(CHECK_OUT)/scan_flush/fault/flush.log 2>&1; then \
	  cat $(CHECK_OUT)/scan_flush/fault/flush.log; echo "the scan flush passed a chain broken on purpose"; exit 1; fi
	grep "^chain\|^SCAN FLUSH" $(CHECK_OUT)/scan_flush/fault/flush.log
	tail -n 1 $(CHECK_OUT)/scan_flush/fault/flush.log | grep -x "SCAN FLUSH FAIL chain 16"

.PHONY: clock-check clock-check-fault

# Insertion delay, skew and slew of the built clock trees at the three corners. The check judges the
# database as it stands and does not rebuild it; a missing database fails.
CLOCK_CHECK_DATABASE ?= $(FLOW_OUT)/final.odb

clock-check:
	@mkdir -p $(CHECK_OUT)/clock_check
	python3 scripts/clock_check.py $(CLOCK_CHECK_DATABASE) --kit $(FLOW_OUT)/kit --sdc $(CHECK_SDC) --out $(CHECK_OUT)/clock_check \
	  2>&1 | tee $(CHECK_OUT)/clock_check/check.log

# The same check on a copy with one core_clk flop behind four delay cells must fail on that flop's skew
clock-check-fault:
	rm -rf $(CHECK_OUT)/clock_check/fault
	mkdir -p $(CHECK_OUT)/clock_check/fault
	CLOCK_FAULT_DATABASE=$(CLOCK_CHECK_DATABASE) CLOCK_FAULT_OUT=$(CHECK_OUT)/clock_check/fault \
	  openroad -no_init -exit tests/faults/clock_check_delay_leaf.tcl 2>&1 | tee $(CHECK_OUT)/clock_check/fault/delay.log
	@test -s $(CHECK_OUT)/clock_check/fault/delayed.odb
	if python3 scripts/clock_check.py $(CHECK_OUT)/clock_check/fault/delayed.odb --kit $(FLOW_OUT)/kit --sdc $(CHECK_SDC) \
	  --out $(CHECK_OUT)/clock_check/fault > $(CHECK_OUT)/clock_check/fault/check.log 2>&1; then \
	  cat $(CHECK_OUT)/clock_check/fault/check.log; echo "the clock check passed a flop delayed on purpose"; exit 1; fi
	cat $(CHECK_OUT)/clock_check/fault/report.txt
	grep -F " $$(cat $(CHECK_OUT)/clock_check/fault/delayed_pin.txt)" $(CHECK_OUT)/clock_check/fault/report.txt | grep "^core_clk"
	tail -n 1 $(CHECK_OUT)/clock_check/fault/report.txt | grep "^CLOCK CHECK FAIL .*core_clk skew"

.PHONY: power-ratio power-ratio-fault

# Standard-cell power with the channel stopped against full load, from gate-level activity. The
# database is not a prerequisite, so that the check never starts the flow; a missing one fails it.
POWER_DATABASE ?= $(FLOW_OUT)/final.odb

power-ratio:
	python3 scripts/power_ratio.py $(POWER_DATABASE) --kit $(FLOW_OUT)/kit --sdc $(CHECK_SDC) $(POWER_CLOCKS) \
	  --out $(CHECK_OUT)/power

# The same check on a netlist whose datapath root gate never closes must end in POWER RATIO FAIL
power-ratio-fault:
	rm -rf $(CHECK_OUT)/power/fault
	mkdir -p $(CHECK_OUT)/power/fault
	if python3 scripts/power_ratio.py $(POWER_DATABASE) --kit $(FLOW_OUT)/kit --sdc $(CHECK_SDC) $(POWER_CLOCKS) \
	  --out $(CHECK_OUT)/power/fault \
	  --fault gate-open > $(CHECK_OUT)/power/fault/check.log 2>&1; then \
	  cat $(CHECK_OUT)/power/fault/check.log; echo "the power check passed a datapath clock that never stops"; exit 1; fi
	cat $(CHECK_OUT)/power/fault/report.txt
	tail -n 1 $(CHECK_OUT)/power/fault/report.txt | grep "^POWER RATIO FAIL stopped power is"

.PHONY: spare-check spare-check-fault

# Reach, ties, output stubs, tie-cell padding, isolation and dont_touch of release 1.3's spares, measured
# from release 1.2's registers and logic cells. The database is not a prerequisite, so that the check
# never starts the flow; a missing one fails it.
SPARES_CHECK_DATABASE ?= build/spares/final.odb
SPARES_CHECK_START ?= build/eco/final.odb
SPARE_CHECK = openroad -python -exit scripts/spare_check.py

spare-check:
	@mkdir -p $(CHECK_OUT)/spare_check
	SPARE_DATABASE=$(SPARES_CHECK_DATABASE) SPARE_START=$(SPARES_CHECK_START) SPARE_OUT=$(CHECK_OUT)/spare_check \
	  $(SPARE_CHECK) 2>&1 | tee $(CHECK_OUT)/spare_check/check.log
	tail -n 1 $(CHECK_OUT)/spare_check/report.txt | grep -x "SPARE CHECK PASS"

# The same check on four copies with one fault planted in each must fail on that fault: a cluster
# removed, a spare input left floating, an output stub destroyed, a tie cell abutting a cell. Each copy's
# report must hold a FAIL line of its fault that the unfaulted database's report lacks, and where the
# unfaulted database passes, that fault must be the first reason.
SPARE_FAULTS := cluster floating stub abut
SPARE_FAULT_REASON_cluster := distance [a-z0-9_]* [0-9.]* um over 200 um at
SPARE_FAULT_REASON_floating := floating input spare_[0-9]*_dfrbp_1_[0-9]*/D$$
SPARE_FAULT_REASON_stub := no stub on spare_[0-9]*_buf_4_[0-9]*/X: net spare_[0-9]*_buf_4_[0-9]*_X has no wire$$
SPARE_FAULT_REASON_abut := tie cell spare_[0-9]*_tie abuts on the \(left\|right\)
SPARE_FAULT_DIR = $(CHECK_OUT)/spare_check/fault
.PHONY: spare-check-fault-base $(SPARE_FAULTS:%=spare-check-fault-%)

spare-check-fault: $(SPARE_FAULTS:%=spare-check-fault-%)

spare-check-fault-base:
	rm -rf $(SPARE_FAULT_DIR)/base
	mkdir -p $(SPARE_FAULT_DIR)/base
	-SPARE_DATABASE=$(SPARES_CHECK_DATABASE) SPARE_START=$(SPARES_CHECK_START) SPARE_OUT=$(SPARE_FAULT_DIR)/base \
	  $(SPARE_CHECK) > $(SPARE_FAULT_DIR)/base/check.log 2>&1
	tail -n 1 $(SPARE_FAULT_DIR)/base/report.txt | grep "^SPARE CHECK "

$(SPARE_FAULTS:%=spare-check-fault-%): spare-check-fault-%: spare-check-fault-base
	rm -rf $(SPARE_FAULT_DIR)/$*
	mkdir -p $(SPARE_FAULT_DIR)/$*
	SPARE_DATABASE=$(SPARES_CHECK_DATABASE) SPARE_FAULT=$* SPARE_FAULT_OUT=$(SPARE_FAULT_DIR)/$*/faulted.odb \
	  openroad -python -exit tests/faults/spare_faults.py 2>&1 | tee $(SPARE_FAULT_DIR)/$*/fault.log
	@test -s $(SPARE_FAULT_DIR)/$*/faulted.odb
	if SPARE_DATABASE=$(SPARE_FAULT_DIR)/$*/faulted.odb SPARE_START=$(SPARES_CHECK_START) SPARE_OUT=$(SPARE_FAULT_DIR)/$* \
	  $(SPARE_CHECK) > $(SPARE_FAULT_DIR)/$*/check.log 2>&1; then \
	  cat $(SPARE_FAULT_DIR)/$*/check.log; echo "the spare check passed a copy with the $* fault planted on purpose"; exit 1; fi
	grep "^FAIL \|^SPARE CHECK" $(SPARE_FAULT_DIR)/$*/report.txt
	tail -n 1 $(SPARE_FAULT_DIR)/$*/report.txt | grep "^SPARE CHECK FAIL "
	grep -v -x -F -f $(SPARE_FAULT_DIR)/base/report.txt $(SPARE_FAULT_DIR)/$*/report.txt | grep "^FAIL $(SPARE_FAULT_REASON_$*)"
	if tail -n 1 $(SPARE_FAULT_DIR)/base/report.txt | grep -qx "SPARE CHECK PASS"; then \
	  tail -n 1 $(SPARE_FAULT_DIR)/$*/report.txt | grep "^SPARE CHECK FAIL $(SPARE_FAULT_REASON_$*)"; fi

.PHONY: signoff

# Release 1.2 (release 1.1 and its ECO), release 1.3 (the ECO's database with spare cells) and the
# 90 MHz grade of release 2.0 in one make. Each step is
# a target of its own under build/release/, and make starts it as soon as the steps whose databases it
# reads have ended: release 1.1's flow and the grade's at once, release 1.1's sign-off run and the ECO
# on release 1.1's final database, the ECO's sign-off run on the ECO's, and the grade's sign-off run
# once the grade's GDS and the ECO's final database (which its [frozen] table reads) are written and
# release 1.1's sign-off run has ended. Release 1.3 is made once the ECO's database is written, and
# its sign-off run starts once the ECO's has ended, so that at most two sign-off runs share the
# machine. The own checks run one at a time in three lanes: those that read only the patched sources
# from the start, the hand-off views and the database checks of the ECO once it is written and then
# those of release 1.3, and those of the grade once its GDS is written. The grade's flow and the lanes run at a lower priority than release 1.1's
# flow, the ECO and the sign-off runs, which lie on the longest path. Every tool keeps its pinned
# thread count, so no database depends on what runs beside it or on its priority. A step runs even
# when a step before it failed; its exit status goes to STEP.rc, its output to STEP.log and its start
# and end to timeline.txt, and the target fails if any step did, or if a sign-off run's last line is
# not SIGNOFF PASS. SIGNOFF_ARGS=--release makes the three sign-off runs release runs.
RELEASE_DIR := build/release
SOURCE_CHECKS := xcheck xcheck-fault rtl-pairing rtl-pairing-fault
DATABASE_CHECKS := clock-check clock-check-fault power-ratio power-ratio-fault scan-flush scan-flush-fault
ECO_CHECK_VARS := SCAN_FLUSH_DATABASE=$(ECO_OUT)/final.odb CLOCK_CHECK_DATABASE=$(ECO_OUT)/final.odb \
  POWER_DATABASE=$(ECO_OUT)/final.odb XCHECK_RTL_ROOT=$(ECO_SRC) PAIRING_RTL_ROOT=$(ECO_SRC)
SPARES_CHECKS := spare-check spare-check-fault $(DATABASE_CHECKS)
SPARES_CHECK_VARS := CHECK_OUT=$(SPARES_OUT)/checks SCAN_FLUSH_DATABASE=$(SPARES_OUT)/final.odb \
  CLOCK_CHECK_DATABASE=$(SPARES_OUT)/final.odb POWER_DATABASE=$(SPARES_OUT)/final.odb \
  SPARES_CHECK_DATABASE=$(SPARES_OUT)/final.odb SCAN_EXCLUDE='spare_*'
LANE_NICE := nice -n 15

# The commands of the steps
RELEASE_sources := $(MAKE) -j1 eco-src grade-src $(KIT_VIEWS)
RELEASE_base-flow := $(MAKE) -j1 $(FLOW_OUT)/final.gds
RELEASE_grade-flow := nice -n 10 $(MAKE) -j1 grade-gds
RELEASE_eco := $(MAKE) -j1 eco-gds
RELEASE_spares := $(MAKE) -j1 spares-gds
RELEASE_signoff-base := signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j 4
RELEASE_signoff-eco := signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) -j 4
RELEASE_signoff-grade := signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) -j 4
RELEASE_signoff-spares := signoff run $(SPARES_CONFIG) $(SIGNOFF_ARGS) -j 4
RELEASE_eco-views := $(LANE_NICE) $(MAKE) -j1 views FLOW_OUT=$(ECO_OUT)
RELEASE_grade-views := $(LANE_NICE) $(MAKE) -j1 grade-views
RELEASE_spares-views := $(LANE_NICE) $(MAKE) -j1 views FLOW_OUT=$(SPARES_OUT) VIEWS_OUT=$(SPARES_OUT)/views
$(foreach check,$(SPARES_CHECKS),$(eval RELEASE_spares-$(check) := $(LANE_NICE) $(MAKE) -j1 $(check) $(SPARES_CHECK_VARS)))
$(foreach check,$(SOURCE_CHECKS) $(DATABASE_CHECKS),\
  $(eval RELEASE_eco-$(check) := $(LANE_NICE) $(MAKE) -j1 $(check) $(ECO_CHECK_VARS))\
  $(eval RELEASE_grade-$(check) := $(LANE_NICE) $(MAKE) -j1 grade-$(check) $(GRADE_CHECK_VARS)))

# The lanes of own checks, each step after the one before it
SOURCE_LANE := $(addprefix eco-,$(SOURCE_CHECKS)) $(addprefix grade-,$(SOURCE_CHECKS))
ECO_LANE := eco-views $(addprefix eco-,$(DATABASE_CHECKS)) spares-views $(addprefix spares-,$(SPARES_CHECKS))
GRADE_LANE := grade-views $(addprefix grade-,$(DATABASE_CHECKS))
RELEASE_STEPS := sources base-flow grade-flow eco spares signoff-base signoff-eco signoff-grade signoff-spares \
  $(SOURCE_LANE) $(ECO_LANE) $(GRADE_LANE)
SIGNOFF_STEPS := signoff-base signoff-eco signoff-grade signoff-spares

define release_after
$(RELEASE_DIR)/$(1).rc: $(addprefix $(RELEASE_DIR)/,$(addsuffix .rc,$(2)))
endef
define release_chain
$(if $(word 2,$(1)),$(eval $(call release_after,$(word 2,$(1)),$(word 1,$(1))))$(call release_chain,$(wordlist 2,$(words $(1)),$(1))))
endef

$(eval $(call release_after,base-flow,sources))
$(eval $(call release_after,grade-flow,sources))
$(eval $(call release_after,eco,base-flow))
$(eval $(call release_after,signoff-base,base-flow))
$(eval $(call release_after,signoff-eco,eco))
$(eval $(call release_after,signoff-grade,grade-flow eco signoff-base))
$(eval $(call release_after,spares,eco))
$(eval $(call release_after,signoff-spares,spares signoff-eco))
$(eval $(call release_after,spares-views,spares))
$(eval $(call release_after,$(firstword $(SOURCE_LANE)),sources))
$(eval $(call release_after,$(firstword $(ECO_LANE)),eco))
$(eval $(call release_after,$(firstword $(GRADE_LANE)),grade-flow))
$(call release_chain,$(SOURCE_LANE))
$(call release_chain,$(ECO_LANE))
$(call release_chain,$(GRADE_LANE))

$(RELEASE_DIR)/%.rc:
	@echo "$$(date -u '+%F %T') start $*" | tee -a $(RELEASE_DIR)/timeline.txt
	@status=0; $(RELEASE_$*) > $(RELEASE_DIR)/$*.log 2>&1 || status=$$?; \
	echo $$status > $@.new; mv $@.new $@; \
	echo "$$(date -u '+%F %T') end $* (exit $$status)" | tee -a $(RELEASE_DIR)/timeline.txt

signoff:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	$(MAKE) -k -j 8 $(foreach step,$(RELEASE_STEPS),$(RELEASE_DIR)/$(step).rc) || true
	@grep -h "^Stage " $(RELEASE_DIR)/grade-flow.log || true
	@status=0; for step in $(RELEASE_STEPS); do \
	  rc=$$(cat $(RELEASE_DIR)/$$step.rc 2>/dev/null || echo "not run"); \
	  case " $(SIGNOFF_STEPS) " in *" $$step "*) \
	    tail -n 1 $(RELEASE_DIR)/$$step.log | grep -q "^SIGNOFF PASS" || rc="$$rc, no SIGNOFF PASS";; esac; \
	  if [ "$$rc" = 0 ]; then echo "release: step $$step passed"; else echo "release: step $$step failed ($$rc)"; status=1; fi; \
	done; \
	for step in $(SIGNOFF_STEPS); do echo "== $$step"; tail -n 40 $(RELEASE_DIR)/$$step.log; done; \
	cat $(RELEASE_DIR)/timeline.txt; exit $$status
