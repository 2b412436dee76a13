# Synthesis to detailed placement, one checkpoint per stage, and the floorplan rule check

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_OUT ?= build/flow
FLOW_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
export FLOW_OUT FLOW_RTL FLOW_GRADE_SETTINGS
export TMPDIR := /tmp

SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_VIEWS := $(foreach master,$(SRAM_MASTERS),$(FLOW_OUT)/kit/$(master).lib $(FLOW_OUT)/kit/$(master).lef)
CONSTRAINTS := $(wildcard constraints/*.sdc)
# A speed grade's flow adds its own files (FLOW_GRADE_FILES: its settings, ABC script and pins) to
# every stage's inputs.
OPENROAD_COMMON := flow/settings.tcl flow/open.tcl flow/layer_rc.tcl flow/checks.tcl flow/report.tcl $(CONSTRAINTS) \
  $(FLOW_GRADE_FILES)

# A stage is redone when the content of its inputs changes, not their dates, because a fresh checkout
# gives every file a new date. Each stage depends on a stamp holding the checksum of its own source
# inputs, and the stamp is rewritten only when that checksum moves.
STAMPS := $(FLOW_OUT)/stamps
.PHONY: FORCE
FORCE:

define stamp_rule
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call stamp_rule,kit,flow/kit_views.py))
$(eval $(call stamp_rule,1_synth,flow/synth.tcl flow/settings.tcl flow/cell_count.py $(FLOW_RTL) $(FLOW_GRADE_FILES)))
$(eval $(call stamp_rule,2_scan,flow/scan.tcl flow/stitch.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW_GRADE_FILES)))
$(eval $(call stamp_rule,3_floorplan,flow/floorplan.tcl $(OPENROAD_COMMON)))
$(eval $(call stamp_rule,4_pdn,flow/pdn.tcl $(OPENROAD_COMMON)))
$(eval $(call stamp_rule,5_global_place,flow/global_place.tcl flow/stitch.tcl $(OPENROAD_COMMON)))
$(eval $(call stamp_rule,6_detail_place,flow/detail_place.tcl $(OPENROAD_COMMON)))

# Each stage logs to build/flow/logs and ends with its run time. A script that stops with an error
# fails its stage, even where it wrote its database first (as detailed routing does, for inspection):
# that database is kept with .failed added to its name, so that the next make runs the stage again.
# The third argument names the stage's output when it is not the rule's target.
define run_stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	rm -f $(or $(3),$@)
	start=$$(date +%s); status=0; $(1) 2>&1 | tee $(FLOW_OUT)/logs/$(2).log || status=1; \
	echo "Stage $(2): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_OUT)/logs/$(2).log; \
	if [ $$status != 0 ] && [ -e $(or $(3),$@) ]; then mv -f $(or $(3),$@) $(or $(3),$@).failed; fi; exit $$status
	@test -s $(or $(3),$@)
endef

# A stage that repairs timing runs once more from its checkpoint if the repair stopped on the tool's
# intermittent STA-0562; the first log is kept beside the second, and the rerun is logged.
define run_repair_stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	rm -f $(or $(3),$@)
	start=$$(date +%s); status=0; $(1) 2>&1 | tee $(FLOW_OUT)/logs/$(2).log || \
	{ grep -q "STA-0562" $(FLOW_OUT)/logs/$(2).log && mv $(FLOW_OUT)/logs/$(2).log $(FLOW_OUT)/logs/$(2).first.log && \
	  echo "Stage $(2): setup repair stopped on STA-0562, so the stage runs again" | tee $(FLOW_OUT)/logs/$(2).log && \
	  $(1) 2>&1 | tee -a $(FLOW_OUT)/logs/$(2).log; } || status=1; \
	echo "Stage $(2): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_OUT)/logs/$(2).log; exit $$status
	@test -s $(or $(3),$@)
endef

.PHONY: synth scan floorplan place ci-flow check-floorplan

synth: $(FLOW_OUT)/1_synth.v
scan: $(FLOW_OUT)/2_scan.odb
floorplan: $(FLOW_OUT)/4_pdn.odb
place: $(FLOW_OUT)/6_detail_place.odb

# CI: the flow through global placement, then the floorplan and scan rules on it
ci-flow: $(FLOW_OUT)/5_global_place.odb check-floorplan

$(KIT_VIEWS) &: $(STAMPS)/kit.sha
	python3 flow/kit_views.py $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(FLOW_OUT)/kit $(SRAM_MASTERS)

$(FLOW_OUT)/1_synth.v: $(STAMPS)/1_synth.sha $(KIT_VIEWS)
	$(call run_stage,yosys -c flow/synth.tcl,1_synth)
	python3 flow/cell_count.py $(FLOW_OUT)/reports/synth_stat.txt | tee -a $(FLOW_OUT)/logs/1_synth.log

$(FLOW_OUT)/2_scan.odb: $(STAMPS)/2_scan.sha $(FLOW_OUT)/1_synth.v
	$(call run_stage,openroad -no_init -exit flow/scan.tcl,2_scan)

$(FLOW_OUT)/3_floorplan.odb: $(STAMPS)/3_floorplan.sha $(FLOW_OUT)/2_scan.odb
	$(call run_stage,openroad -no_init -exit flow/floorplan.tcl,3_floorplan)

$(FLOW_OUT)/4_pdn.odb: $(STAMPS)/4_pdn.sha $(FLOW_OUT)/3_floorplan.odb
	$(call run_stage,openroad -no_init -exit flow/pdn.tcl,4_pdn)

$(FLOW_OUT)/5_global_place.odb: $(STAMPS)/5_global_place.sha $(FLOW_OUT)/4_pdn.odb
	$(call run_stage,openroad -no_init -exit flow/global_place.tcl,5_global_place)

$(FLOW_OUT)/6_detail_place.odb: $(STAMPS)/6_detail_place.sha $(FLOW_OUT)/5_global_place.odb
	$(call run_stage,openroad -no_init -exit flow/detail_place.tcl,6_detail_place)

# The check must pass on the placed design and fail on a copy broken on purpose, and on a netlist too
# big for the outline's starting utilization.
check-floorplan: $(FLOW_OUT)/5_global_place.odb
	openroad -python -exit scripts/check_floorplan.py $(FLOW_OUT)/5_global_place.odb $(FLOW_OUT)/2_scan.odb \
	  2>&1 | tee $(FLOW_OUT)/logs/check_floorplan.log
	BIG_IN=$(FLOW_OUT)/2_scan.odb BIG_OUT=$(FLOW_OUT)/big_scan.odb openroad -no_init -exit tests/faults/big_netlist.tcl \
	  2>&1 | tee $(FLOW_OUT)/logs/big_netlist.log
	if openroad -python -exit scripts/check_floorplan.py $(FLOW_OUT)/5_global_place.odb $(FLOW_OUT)/big_scan.odb \
	  > $(FLOW_OUT)/logs/check_big_netlist.log 2>&1; then \
	  echo "check_floorplan passed a netlist too big for the outline"; exit 1; fi
	grep "^FAIL" $(FLOW_OUT)/logs/check_big_netlist.log
	test "$$(grep -c "^FAIL" $(FLOW_OUT)/logs/check_big_netlist.log)" = 1
	grep -q "^FAIL starting utilization" $(FLOW_OUT)/logs/check_big_netlist.log
	openroad -no_init -exit flow/bad_floorplan.tcl 2>&1 | tee $(FLOW_OUT)/logs/bad_floorplan.log
	if openroad -python -exit scripts/check_floorplan.py $(FLOW_OUT)/bad_floorplan.odb \
	  > $(FLOW_OUT)/logs/check_bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a floorplan broken on purpose"; exit 1; fi
	grep "^FAIL" $(FLOW_OUT)/logs/check_bad_floorplan.log
	grep -q "u_bank2.* dout1 faces " $(FLOW_OUT)/logs/check_bad_floorplan.log
	grep -q "u_spectra.* trunk gap" $(FLOW_OUT)/logs/check_bad_floorplan.log
	grep -q "u_bank[01].*u_bank[01].* apart" $(FLOW_OUT)/logs/check_bad_floorplan.log
	grep -q "does not reach scan_out" $(FLOW_OUT)/logs/check_bad_floorplan.log
	grep -q "^FAIL die .* is not the fixed outline" $(FLOW_OUT)/logs/check_bad_floorplan.log

# Clock tree and global route, on the placed database
OPENROAD_LATE := $(OPENROAD_COMMON) flow/open_corners.tcl flow/late_settings.tcl
$(eval $(call stamp_rule,7_cts,flow/cts.tcl flow/cts_hold.tcl flow/clock_report.tcl $(OPENROAD_LATE)))
$(eval $(call stamp_rule,8_global_route,flow/global_route.tcl flow/global_route_clocks.tcl flow/clock_route.tcl flow/clock_report.tcl $(OPENROAD_LATE)))
$(eval $(call stamp_rule,9_detail_route,flow/detail_route.tcl $(OPENROAD_LATE)))
$(eval $(call stamp_rule,9_eco,flow/eco.tcl flow/eco_macro_pins.tcl flow/eco_slew.tcl flow/eco_antenna.tcl flow/eco_route.tcl flow/extract.tcl $(OPENROAD_LATE)))
$(eval $(call stamp_rule,10_final,flow/final.tcl $(OPENROAD_LATE)))
$(eval $(call stamp_rule,11_gds,flow/flow.mk))

.PHONY: cts route-global route eco final gds

cts: $(FLOW_OUT)/7_cts.odb
route-global: $(FLOW_OUT)/8_global_route.odb
route: $(FLOW_OUT)/9_detail_route.odb
eco: $(FLOW_OUT)/9_eco.odb
final: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds

$(FLOW_OUT)/7_cts.odb: $(STAMPS)/7_cts.sha $(FLOW_OUT)/6_detail_place.odb
	rm -f $@
	$(call run_repair_stage,openroad -no_init -exit flow/cts.tcl,7_cts,$(FLOW_OUT)/7_cts_tree.odb)
	$(call run_stage,openroad -no_init -exit flow/cts_hold.tcl,7_cts_hold)

$(FLOW_OUT)/8_global_route.odb: $(STAMPS)/8_global_route.sha $(FLOW_OUT)/7_cts.odb
	$(call run_repair_stage,openroad -no_init -exit flow/global_route.tcl,8_global_route)

$(FLOW_OUT)/9_detail_route.odb: $(STAMPS)/9_detail_route.sha $(FLOW_OUT)/8_global_route.odb
	$(call run_stage,openroad -no_init -exit flow/detail_route.tcl,9_detail_route)

$(FLOW_OUT)/9_eco.odb: $(STAMPS)/9_eco.sha $(FLOW_OUT)/9_detail_route.odb
	$(call run_stage,openroad -no_init -exit flow/eco.tcl,9_eco)

$(FLOW_OUT)/final.odb: $(STAMPS)/10_final.sha $(FLOW_OUT)/9_eco.odb
	$(call run_stage,openroad -no_init -exit flow/final.tcl,10_final)

# GDS streamed from the final DEF by the flow's merge script. The layout technology names its LEF
# files relative to the DEF's folder, so it is written next to the DEF; a DEF streamed from elsewhere
# would lose its vias with only a warning.
GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach master,$(SRAM_MASTERS),$(FLOW_OUT)/kit/$(master).lef)
GDS_CELLS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
  $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

$(FLOW_OUT)/final.gds: $(STAMPS)/11_gds.sha $(FLOW_OUT)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(FLOW_OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_OUT) --use-relative-paths
	$(call run_stage,klayout -zz -rd design_name=karisimbi_eq -rd in_def=$(FLOW_OUT)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,11_gds)
	! grep -q "ERROR" $(FLOW_OUT)/logs/11_gds.log
