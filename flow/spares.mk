# Release 1.3: spare cells in release 1.2's final database

SPARES_OUT := build/spares
SPARES_STAMPS := $(SPARES_OUT)/stamps
SPARES_CONFIG := signoff/karisimbi_eq_spares.toml

define spares_stamp
$(SPARES_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(SPARES_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call spares_stamp,place,flow/spares_place.py flow/spares_cells.py $(OPENROAD_LATE)))
$(eval $(call spares_stamp,route,flow/spares_release.py flow/functional_eco_route.tcl flow/eco_route.tcl \
  flow/eco_antenna.tcl flow/eco_macro_pins.tcl $(OPENROAD_LATE)))
$(eval $(call spares_stamp,rerouted,flow/spares_rerouted.py))
$(eval $(call spares_stamp,final,flow/final.tcl $(OPENROAD_LATE)))

.PHONY: spares-place spares-route spares-final spares-gds spares-signoff

spares-place: $(SPARES_OUT)/1_spares.odb
spares-route: $(SPARES_OUT)/route/9_eco.odb
spares-final: $(SPARES_OUT)/final.odb
spares-gds: $(SPARES_OUT)/final.gds

$(SPARES_OUT)/kit/stamp: $(KIT_VIEWS)
	rm -rf $(SPARES_OUT)/kit
	mkdir -p $(SPARES_OUT)/kit
	cp $(KIT_VIEWS) $(SPARES_OUT)/kit/
	touch $@

# The spares on filler sites of release 1.2's final database, with their tie and output nets, and the
# global route of the new nets
$(SPARES_OUT)/1_spares.odb: $(SPARES_STAMPS)/place.sha $(ECO_OUT)/final.odb $(SPARES_OUT)/kit/stamp
	@mkdir -p $(SPARES_OUT)/reports
	cp $(ECO_OUT)/final.odb $(SPARES_OUT)/0_base.odb
	$(call run_stage,FLOW_OUT=$(SPARES_OUT) openroad -python -exit flow/spares_place.py,spares_1_place)

# A trial route that releases the stub reservations which the tie wires cannot keep their spacing
# from, then the detailed route of the tie nets and the antenna rounds by the ECO's route stage, in a
# folder of its own
$(SPARES_OUT)/route/9_eco.odb: $(SPARES_STAMPS)/route.sha $(SPARES_OUT)/1_spares.odb
	rm -rf $(SPARES_OUT)/route
	mkdir -p $(SPARES_OUT)/route/reports
	ln -sfn ../kit $(SPARES_OUT)/route/kit
	cp $(SPARES_OUT)/1_spares.odb $(SPARES_OUT)/spares.json $(SPARES_OUT)/route/
	$(call run_stage,FLOW_OUT=$(SPARES_OUT)/route openroad -python -exit flow/spares_release.py,spares_2_release,$(SPARES_OUT)/route/1_released.odb)
	$(call run_stage,FLOW_OUT=$(SPARES_OUT)/route ECO_EDIT_CHECKPOINT=1_released tclsh flow/functional_eco_route.tcl,spares_2_route)

# The list of start nets that the route moved
$(SPARES_OUT)/9_eco.odb: $(SPARES_STAMPS)/rerouted.sha $(SPARES_OUT)/route/9_eco.odb
	cp $(SPARES_OUT)/route/9_eco.odb $(SPARES_OUT)/9_routed.odb
	$(call run_stage,FLOW_OUT=$(SPARES_OUT) openroad -python -exit flow/spares_rerouted.py,spares_3_rerouted)

# The final database and timing on extracted wires, as for the ECO. A setup or hold miss stops here.
$(SPARES_OUT)/final.odb: $(SPARES_STAMPS)/final.sha $(SPARES_OUT)/9_eco.odb
	$(call run_stage,FLOW_OUT=$(SPARES_OUT) openroad -no_init -exit flow/final.tcl,spares_4_final)
	python3 scripts/eco_slack.py $(FLOW_OUT)/logs/spares_4_final.log

$(SPARES_OUT)/final.gds: $(SPARES_OUT)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(SPARES_OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(SPARES_OUT) --use-relative-paths
	$(call run_stage,klayout -zz -rd design_name=karisimbi_eq -rd in_def=$(SPARES_OUT)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SPARES_OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,spares_5_gds)
	test -s $(FLOW_OUT)/logs/spares_5_gds.log
	! grep -q "ERROR" $(FLOW_OUT)/logs/spares_5_gds.log

spares-signoff: $(SPARES_OUT)/final.gds
	signoff run $(SPARES_CONFIG) $(SIGNOFF_ARGS) -j 4

# CI: release 1.3's lock and design checks. Its RTL and testbench are the ECO's patched copy, byte for
# byte (both read eco/design.json), so the ECO's bench runs in CI serve it as well.
.PHONY: spares-design
spares-design: eco-src
	signoff run $(SPARES_CONFIG) --only lock,design -j 4 --out build/ci/spares_design
