# Release 1.2: the functional ECO on the signed-off database

ECO_OUT := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC := $(ECO_OUT)/src
ECO_CONFIG := signoff/karisimbi_eq_eco.toml

.PHONY: eco-src

# The frozen RTL and testbench, copied and patched. The copy is made again whenever a patch or a
# source changes, and a patch that does not apply cleanly stops make.
eco-src: $(ECO_SRC)/stamp.sha

$(eval $(call stamp_rule,eco_src,$(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)))

$(ECO_SRC)/stamp.sha: $(STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -F 0 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	cp $(STAMPS)/eco_src.sha $@
