# Karisimbi-EQ

include flow/flow.mk
include flow/views.mk
include tests/equiv/equiv.mk
include flow/eco.mk
include flow/grade_90mhz.mk

SIGNOFF_CONFIG := signoff/karisimbi_eq.toml
# Folder of the own checks' results, the functional constraints that the clock and power checks read,
# and the core and front-end periods of the power check's runs: a grade's under make signoff
CHECK_OUT ?= build
CHECK_SDC ?= constraints/karisimbi_eq_func.sdc
POWER_CLOCKS ?=

.PHONY: ci model-test function early

# The README's test command: model tests; lock, design and bench of every configuration, with
# coverage and mutants of the 90 MHz grade; the four-state reset run and the RTL pairing on the
# grade's RTL; the grade's flow through global placement with its floorplan and scan rules, the scan
# flush, and the early sign-off on its placed database. Each own check also runs once on a fault
# planted on purpose. Release 1.2's flow is proved by make signoff, which rebuilds it to the bit.
ci: model-test function eco-function grade-function grade-xcheck grade-xcheck-fault grade-ci-flow \
  grade-rtl-pairing grade-rtl-pairing-fault grade-scan-flush grade-scan-flush-fault grade-early route-check-fault \
  grade-bench-control grade-stop-ack-early grade-stop-ack-late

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

# Scan flush through every chain of the placed netlist, or of the final one under make signoff
SCAN_FLUSH_DATABASE ?= $(FLOW_OUT)/5_global_place.odb

scan-flush: $(SCAN_FLUSH_DATABASE)
	@mkdir -p $(CHECK_OUT)/scan_flush
	SCAN_DATABASE=$(SCAN_FLUSH_DATABASE) SCAN_OUT=$(CHECK_OUT)/scan_flush \
	  openroad -no_init -exit scripts/scan_netlist.tcl 2>&1 | tee $(CHECK_OUT)/scan_flush/netlist.log
	@test -s $(CHECK_OUT)/scan_flush/karisimbi_eq.v
	python3 tests/scan/run_flush.py $(CHECK_OUT)/scan_flush/karisimbi_eq.v $(CHECK_OUT)/scan_flush/chains.txt \
	  --work $(CHECK_OUT)/scan_flush/work 2>&1 | tee $(CHECK_OUT)/scan_flush/flush.log
	tail -n 1 $(CHECK_OUT)/scan_flush/flush.log | grep -q "^SCAN FLUSH PASS"

# The same flush with one scan input of chain 16 tied low must fail on that chain alone
scan-flush-fault: $(SCAN_FLUSH_DATABASE)
	@mkdir -p $(CHECK_OUT)/scan_flush
	SCAN_DATABASE=$(SCAN_FLUSH_DATABASE) SCAN_OUT=$(CHECK_OUT)/scan_flush \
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

.PHONY: signoff

# Release 1.2 and the 90 MHz grade of release 2.0, side by side. The grade's stages to GDS run in the
# background from the start, beside release 1.2's stages to GDS. Then release 1.2's base sign-off run,
# beside which the ECO of release 1.2 is made on the base's final database; then the ECO's sign-off run,
# and, once the grade's GDS is written, the grade's, so that at most two sign-off runs share the
# machine. Beside those two: the hand-off views and the project's own checks on the ECO's database, then
# on the grade's, each check with its planted fault. Every tool keeps its pinned thread count, so the
# databases do not depend on what runs beside them. Every step runs even when an earlier one fails, and
# the target fails if any did. SIGNOFF_ARGS=--release makes the three sign-off runs release runs.
OWN_CHECKS := xcheck xcheck-fault rtl-pairing rtl-pairing-fault clock-check clock-check-fault power-ratio power-ratio-fault scan-flush scan-flush-fault
SIGNOFF_LOG = build/signoff_$(notdir $(basename $(1))).log

signoff:
	@mkdir -p build
	status=0; \
	$(MAKE) grade-gds > build/grade_flow.log 2>&1 & \
	grade_flow=$$!; \
	$(MAKE) $(FLOW_OUT)/final.gds || { echo "release 1.2's flow failed"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j 4 > $(call SIGNOFF_LOG,$(SIGNOFF_CONFIG)) 2>&1 & \
	base_job=$$!; \
	$(MAKE) eco-gds || { echo "the ECO failed"; status=1; }; \
	wait $$base_job || status=1; \
	tail -n 40 $(call SIGNOFF_LOG,$(SIGNOFF_CONFIG)); \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) -j 4 > $(call SIGNOFF_LOG,$(ECO_CONFIG)) 2>&1 & \
	eco_job=$$!; \
	wait $$grade_flow || { echo "the grade's flow failed"; status=1; }; \
	grep "^Stage " build/grade_flow.log; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) -j 4 > $(call SIGNOFF_LOG,$(GRADE_CONFIG)) 2>&1 & \
	grade_job=$$!; \
	$(MAKE) views FLOW_OUT=$(ECO_OUT) || { echo "the hand-off views failed"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check SCAN_FLUSH_DATABASE=$(ECO_OUT)/final.odb CLOCK_CHECK_DATABASE=$(ECO_OUT)/final.odb \
	    POWER_DATABASE=$(ECO_OUT)/final.odb XCHECK_RTL_ROOT=$(ECO_SRC) PAIRING_RTL_ROOT=$(ECO_SRC) \
	    || { echo "own check $$check failed"; status=1; }; \
	done; \
	$(MAKE) grade-views || { echo "the grade's hand-off views failed"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) grade-$$check $(GRADE_CHECK_VARS) || { echo "the grade's own check $$check failed"; status=1; }; \
	done; \
	wait $$eco_job || status=1; \
	tail -n 40 $(call SIGNOFF_LOG,$(ECO_CONFIG)); \
	wait $$grade_job || status=1; \
	tail -n 40 $(call SIGNOFF_LOG,$(GRADE_CONFIG)); \
	exit $$status
