# Own equivalence checks, run from the repository root

FLOW_OUT ?= build/flow

.PHONY: rtl-pairing rtl-pairing-fault

# The half copy queue and a bank write register, as flow/synth.tcl maps them, against the RTL with the
# queue bits paired by function. This stands in for the sign-off rtl check on its 192 differing registers.
PAIRING_RTL_ROOT ?= .

rtl-pairing: $(KIT_VIEWS)
	python3 tests/equiv/rtl_pairing.py --rtl-root $(PAIRING_RTL_ROOT) --kit $(FLOW_OUT)/kit --out $(CHECK_OUT)/equiv/pass

# The same check against a copy of the RTL with ring bit 0 inverted must fail on queue bit 4 of every entry
rtl-pairing-fault: $(KIT_VIEWS)
	rm -rf $(CHECK_OUT)/equiv/fault
	mkdir -p $(CHECK_OUT)/equiv/fault
	cp -r $(PAIRING_RTL_ROOT)/rtl $(CHECK_OUT)/equiv/fault/
	patch -p1 -d $(CHECK_OUT)/equiv/fault < tests/faults/rtl_pairing_ring_bit.patch
	if python3 tests/equiv/rtl_pairing.py --rtl-root $(CHECK_OUT)/equiv/fault --kit $(FLOW_OUT)/kit --out $(CHECK_OUT)/equiv/fault \
	  > $(CHECK_OUT)/equiv/fault/check.log 2>&1; then \
	  cat $(CHECK_OUT)/equiv/fault/check.log; echo "the rtl pairing check passed a ring bit inverted on purpose"; exit 1; fi
	cat $(CHECK_OUT)/equiv/fault/check.log
	tail -n 1 $(CHECK_OUT)/equiv/fault/check.log | \
	  grep -x "RTL PAIRING FAIL 4 of [0-9]* points unproven:\( u_engine.u_half_copy.queue_data\[[0-3]\]\[4\]\)\{4\}"
