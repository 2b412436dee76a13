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

# Synthesis of the patched RTL with the base's script and settings. Its netlist is the ECO's reference:
# the cones of the registers whose function it changes are copied into the database, and sign-off
# compares the final netlist with it.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(FLOW_RTL))
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_SYNTH := $(ECO_OUT)/synth/1_synth.v

define eco_stamp
$(ECO_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# The synthesis stamp hashes the patched RTL itself, once the copy is made, so that a change of the
# testbench patch alone does not synthesize again.
$(eval $(call eco_stamp,synth,flow/synth.tcl flow/settings.tcl $(ECO_RTL)))
$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/stamp.sha
$(eval $(call eco_stamp,edit,flow/eco_netlist.py flow/open_corners.tcl flow/checks.tcl $(OPENROAD_LATE)))
$(eval $(call eco_stamp,route,flow/functional_eco_route.tcl flow/eco_repair.py flow/extract.tcl \
  flow/eco_route.tcl flow/eco_antenna.tcl flow/eco_macro_pins.tcl $(OPENROAD_LATE)))
$(eval $(call eco_stamp,final,flow/final.tcl $(OPENROAD_LATE)))

.PHONY: eco-synth eco-edit eco-route eco-final eco-gds eco-signoff

eco-synth: $(ECO_SYNTH)
eco-edit: $(ECO_OUT)/1_edit.odb
eco-route: $(ECO_OUT)/9_eco.odb
eco-final: $(ECO_OUT)/final.odb
eco-gds: $(ECO_OUT)/final.gds

$(ECO_OUT)/kit/stamp: $(KIT_VIEWS)
	rm -rf $(ECO_OUT)/kit
	mkdir -p $(ECO_OUT)/kit
	cp $(KIT_VIEWS) $(ECO_OUT)/kit/
	touch $@

$(ECO_SYNTH): $(ECO_STAMPS)/synth.sha $(ECO_OUT)/kit/stamp
	@mkdir -p $(ECO_OUT)/synth/reports $(ECO_OUT)/logs
	ln -sfn ../kit $(ECO_OUT)/synth/kit
	$(call run_stage,FLOW_OUT=$(ECO_OUT)/synth FLOW_RTL="$(ECO_RTL)" yosys -c flow/synth.tcl,eco_1_synth)

# The cone copy, the new cells' placement with every start cell locked, their clock leaf and scan
# place, and the incremental global route of every net whose pins changed (flow/eco_netlist.py)
$(ECO_OUT)/1_edit.odb: $(ECO_STAMPS)/edit.sha $(FLOW_OUT)/final.odb $(ECO_SYNTH) $(FLOW_OUT)/1_synth.v
	@mkdir -p $(ECO_OUT)/reports
	cp $(FLOW_OUT)/final.odb $(ECO_OUT)/0_base.odb
	$(call run_stage,FLOW_OUT=$(ECO_OUT) ECO_BASE_CHECKPOINT=0_base ECO_EDIT_CHECKPOINT=1_edit \
	  ECO_OLD_NETLIST=$(FLOW_OUT)/1_synth.v ECO_NEW_NETLIST=$(ECO_SYNTH) \
	  ECO_LIBERTY=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  openroad -python -exit flow/eco_netlist.py,eco_2_edit)

$(ECO_OUT)/9_eco.odb: $(ECO_STAMPS)/route.sha $(ECO_OUT)/1_edit.odb
	$(call run_stage,FLOW_OUT=$(ECO_OUT) ECO_EDIT_CHECKPOINT=1_edit ECO_REPAIR=1 tclsh flow/functional_eco_route.tcl,eco_3_route)

# Filler, the final database, and timing on extracted wires. A setup or hold miss at either corner that
# the route stage's repair of the new cells leaves stops here.
$(ECO_OUT)/final.odb: $(ECO_STAMPS)/final.sha $(ECO_OUT)/9_eco.odb
	$(call run_stage,FLOW_OUT=$(ECO_OUT) openroad -no_init -exit flow/final.tcl,eco_4_final)
	python3 scripts/eco_slack.py $(FLOW_OUT)/logs/eco_4_final.log

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(ECO_OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_OUT) --use-relative-paths
	$(call run_stage,klayout -zz -rd design_name=karisimbi_eq -rd in_def=$(ECO_OUT)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,eco_5_gds)
	@# run_stage writes the log under $(FLOW_OUT)/logs. A missing or empty log fails, as does an error in it.
	test -s $(FLOW_OUT)/logs/eco_5_gds.log
	! grep -q "ERROR" $(FLOW_OUT)/logs/eco_5_gds.log

eco-signoff: $(ECO_OUT)/final.gds
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) -j 4

# CI: the ECO's function checks on the patched copy (lock, design, bench)
.PHONY: eco-function
eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out build/ci/eco_function
