# Hand-off views of the block from the final database, each read back by the tool that will use it

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_OUT ?= build/flow
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift
export FLOW_OUT VIEWS_OUT VIEWS_THREADS VIEWS_CORNERS

VIEWS_STAMPS := $(VIEWS_OUT)/stamps
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_PASSED := $(VIEWS_OUT)/checks
VIEWS_COMPARE := $(VIEWS_OUT)/work/compare
VIEWS_SLOW := $(firstword $(VIEWS_CORNERS))

VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/karisimbi_eq_$(corner).lib)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/karisimbi_eq_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/karisimbi_eq_$(mode).sdc)
VIEWS_COPIES := $(addprefix $(VIEWS_OUT)/karisimbi_eq,.gds .def .v)
VIEWS_WRITTEN := $(VIEWS_OUT)/karisimbi_eq.lef $(VIEWS_OUT)/karisimbi_eq_pg.v $(VIEWS_SPEFS)
VIEWS_FILES := $(VIEWS_COPIES) $(VIEWS_WRITTEN) $(VIEWS_MODELS) $(VIEWS_SDCS)
VIEWS_CHECKS := $(addprefix $(VIEWS_PASSED)/,lef gds netlist supply_netlist liberty_compare) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PASSED)/liberty_$(corner) $(VIEWS_PASSED)/spef_$(corner)) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_PASSED)/sdc_$(mode))

# Views are redone when the content of their inputs changes, as the flow's stages are. The database
# is never rebuilt from here, and a file of it that is missing fails the views.
.PHONY: FORCE
FORCE:

define views_stamp
$(VIEWS_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(VIEWS_STAMPS)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; fi
endef

VIEWS_SETTINGS := flow/settings.tcl flow/late_settings.tcl flow/views_open.tcl
VIEWS_CONSTRAINTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
$(eval $(call views_stamp,database,$(addprefix $(FLOW_OUT)/,final.odb final.def final.gds final.v) \
  $(FLOW_OUT)/kit/*.lib $(FLOW_OUT)/kit/*.lef))
$(eval $(call views_stamp,write,flow/views_write.tcl flow/settings.tcl))
$(eval $(call views_stamp,model,flow/views_model.tcl $(VIEWS_SETTINGS) $(VIEWS_CONSTRAINTS)))
$(eval $(call views_stamp,sdc,flow/views_sdc.tcl $(VIEWS_SETTINGS) $(VIEWS_CONSTRAINTS)))
$(eval $(call views_stamp,compare,flow/views_measure.tcl flow/views_flat.tcl flow/views_wrapper.tcl \
  scripts/views_compare.py $(VIEWS_SETTINGS) $(VIEWS_CONSTRAINTS)))
$(eval $(call views_stamp,check_lef,flow/views_check_lef.tcl flow/settings.tcl))
$(eval $(call views_stamp,check_gds,scripts/views_check_gds.py))
$(eval $(call views_stamp,check_liberty,flow/views_check_liberty.tcl flow/views_check_yosys.tcl flow/settings.tcl \
  flow/late_settings.tcl))
$(eval $(call views_stamp,check_netlist,flow/views_check_yosys.tcl flow/settings.tcl flow/late_settings.tcl))
$(eval $(call views_stamp,check_spef,flow/views_check_spef.tcl flow/settings.tcl))
$(eval $(call views_stamp,check_sdc,flow/views_check_sdc.tcl flow/settings.tcl))

# Each step logs to $(VIEWS_LOGS) and ends with its run time, and fails when its tool does.
define views_run
	@mkdir -p $(VIEWS_LOGS)
	start=$$(date +%s); status=0; $(1) 2>&1 | tee $(VIEWS_LOGS)/$(2).log || status=$$?; \
	echo "Views $(2): $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_LOGS)/$(2).log; exit $$status
endef

.PHONY: views views-fault

views: $(VIEWS_CHECKS)
	@echo "Views of $(FLOW_OUT) in $(VIEWS_OUT), each read back:"
	@cd $(VIEWS_OUT) && ls -l $(notdir $(VIEWS_FILES))
	@grep "^Largest difference" $(VIEWS_OUT)/liberty_compare.txt

# Layout, DEF and netlist as the flow wrote them
$(VIEWS_COPIES): $(VIEWS_OUT)/karisimbi_eq.%: $(VIEWS_STAMPS)/database.sha
	@mkdir -p $(@D)
	cp $(FLOW_OUT)/final.$* $@

# Abstract, supply netlist and parasitics
$(VIEWS_WRITTEN) &: $(VIEWS_STAMPS)/database.sha $(VIEWS_STAMPS)/write.sha
	rm -f $(VIEWS_WRITTEN)
	$(call views_run,openroad -no_init -exit flow/views_write.tcl,write)

# Timing models, one session for each corner
$(VIEWS_MODELS): $(VIEWS_OUT)/karisimbi_eq_%.lib: $(VIEWS_OUT)/karisimbi_eq_%.spef $(VIEWS_STAMPS)/model.sha
	rm -f $@
	$(call views_run,VIEWS_CORNER=$* openroad -no_init -exit flow/views_model.tcl,model_$*)

# Constraints of each mode, written on the slow corner
$(VIEWS_SDCS): $(VIEWS_OUT)/karisimbi_eq_%.sdc: $(VIEWS_OUT)/karisimbi_eq_$(VIEWS_SLOW).spef $(VIEWS_STAMPS)/sdc.sha
	rm -f $@
	$(call views_run,VIEWS_CORNER=$(VIEWS_SLOW) VIEWS_MODE=$* openroad -no_init -exit flow/views_sdc.tcl,sdc_$*)

# Read-back checks: each leaves a mark when it passes.
$(VIEWS_PASSED)/lef: $(VIEWS_OUT)/karisimbi_eq.lef $(VIEWS_OUT)/karisimbi_eq.def $(VIEWS_STAMPS)/check_lef.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call views_run,VIEWS_LEF=$< VIEWS_DEF=$(word 2,$^) openroad -no_init -exit flow/views_check_lef.tcl,check_lef)
	touch $@

$(VIEWS_PASSED)/gds: $(VIEWS_OUT)/karisimbi_eq.gds $(VIEWS_OUT)/karisimbi_eq.def $(VIEWS_STAMPS)/check_gds.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call views_run,klayout -zz -rd gds=$< -rd def_file=$(word 2,$^) -r scripts/views_check_gds.py,check_gds)
	touch $@

$(VIEWS_PASSED)/netlist: $(VIEWS_OUT)/karisimbi_eq.v $(VIEWS_STAMPS)/check_netlist.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call views_run,VIEWS_YOSYS_CHECK=netlist VIEWS_NETLIST=$< yosys -q -c flow/views_check_yosys.tcl,check_netlist)
	touch $@

$(VIEWS_PASSED)/supply_netlist: $(VIEWS_OUT)/karisimbi_eq_pg.v $(VIEWS_OUT)/karisimbi_eq.v $(VIEWS_STAMPS)/check_netlist.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call views_run,VIEWS_YOSYS_CHECK=supply_netlist VIEWS_NETLIST=$< yosys -q -c flow/views_check_yosys.tcl,check_supply_netlist)
	touch $@

$(VIEWS_PASSED)/liberty_%: $(VIEWS_OUT)/karisimbi_eq_%.lib $(VIEWS_OUT)/karisimbi_eq.v $(VIEWS_OUT)/karisimbi_eq.lef \
  $(VIEWS_STAMPS)/check_liberty.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call views_run,VIEWS_CORNER=$* VIEWS_LIBERTY=$< VIEWS_NETLIST=$(word 2,$^) VIEWS_LEF=$(word 3,$^) \
	  sta -no_init -exit flow/views_check_liberty.tcl,check_liberty_$*)
	$(call views_run,VIEWS_YOSYS_CHECK=liberty VIEWS_LIBERTY=$< VIEWS_NETLIST=$(word 2,$^) \
	  yosys -q -c flow/views_check_yosys.tcl,check_liberty_yosys_$*)
	touch $@

$(VIEWS_PASSED)/spef_%: $(VIEWS_OUT)/karisimbi_eq_%.spef $(VIEWS_OUT)/karisimbi_eq.v $(VIEWS_STAMPS)/check_spef.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call views_run,VIEWS_SPEF=$< VIEWS_NETLIST=$(word 2,$^) sta -no_init -exit flow/views_check_spef.tcl,check_spef_$*)
	touch $@

$(VIEWS_PASSED)/sdc_%: $(VIEWS_OUT)/karisimbi_eq_%.sdc $(VIEWS_OUT)/karisimbi_eq.v $(VIEWS_STAMPS)/check_sdc.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call views_run,VIEWS_SDC=$< VIEWS_NETLIST=$(word 2,$^) sta -no_init -exit flow/views_check_sdc.tcl,check_sdc_$*)
	touch $@

# The models against the flat block's own port timing, on ports chosen from the slow model
$(VIEWS_COMPARE)/ports.txt: $(VIEWS_OUT)/karisimbi_eq_$(VIEWS_SLOW).lib $(VIEWS_STAMPS)/compare.sha
	@mkdir -p $(@D)
	python3 scripts/views_compare.py select $< $@

$(VIEWS_COMPARE)/flat_%.txt: $(VIEWS_COMPARE)/ports.txt $(VIEWS_OUT)/karisimbi_eq_%.spef
	rm -f $@
	$(call views_run,VIEWS_CORNER=$* openroad -no_init -exit flow/views_flat.tcl,compare_flat_$*)

$(VIEWS_COMPARE)/model_%.txt: $(VIEWS_COMPARE)/ports.txt $(VIEWS_OUT)/karisimbi_eq_%.lib
	rm -f $@
	$(call views_run,VIEWS_CORNER=$* sta -no_init -exit flow/views_wrapper.tcl,compare_model_$*)

VIEWS_TIMED := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_COMPARE)/flat_$(corner).txt $(VIEWS_COMPARE)/model_$(corner).txt)

$(VIEWS_PASSED)/liberty_compare: $(VIEWS_TIMED)
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/views_compare.py compare $(VIEWS_COMPARE)/ports.txt $(VIEWS_OUT)/liberty_compare.txt \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_OUT)/karisimbi_eq_$(corner).lib \
	  $(VIEWS_COMPARE)/flat_$(corner).txt $(VIEWS_COMPARE)/model_$(corner).txt)
	touch $@

# Every read-back check and the comparison, each on a view broken on purpose, must fail.
VIEWS_FAULT := $(VIEWS_OUT)/fault

define views_expect_failure
	if $(2) > $(VIEWS_FAULT)/$(1).log 2>&1; then \
	  cat $(VIEWS_FAULT)/$(1).log; echo "the $(1) check passed a view broken on purpose"; exit 1; fi
	grep -m 1 "$(3)" $(VIEWS_FAULT)/$(1).log
endef

views-fault: $(VIEWS_FILES)
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	head -n $$(( $$(wc -l < $(VIEWS_OUT)/karisimbi_eq.lef) / 2 )) $(VIEWS_OUT)/karisimbi_eq.lef > $(VIEWS_FAULT)/truncated.lef
	$(call views_expect_failure,lef,VIEWS_LEF=$(VIEWS_FAULT)/truncated.lef VIEWS_DEF=$(VIEWS_OUT)/karisimbi_eq.def \
	  openroad -no_init -exit flow/views_check_lef.tcl,LEF data from .*truncated.lef is discarded)
	head -c 4000000 $(VIEWS_OUT)/karisimbi_eq.gds > $(VIEWS_FAULT)/truncated.gds
	$(call views_expect_failure,gds,klayout -zz -rd gds=$(VIEWS_FAULT)/truncated.gds \
	  -rd def_file=$(VIEWS_OUT)/karisimbi_eq.def -r scripts/views_check_gds.py,Unexpected end-of-file)
	sed '0,/ sky130_fd_sc_hd__buf_4 /s// sky130_fd_sc_hd__buf_5 /' $(VIEWS_OUT)/karisimbi_eq.v > $(VIEWS_FAULT)/unknown_cell.v
	$(call views_expect_failure,netlist,VIEWS_YOSYS_CHECK=netlist VIEWS_NETLIST=$(VIEWS_FAULT)/unknown_cell.v \
	  yosys -q -c flow/views_check_yosys.tcl,sky130_fd_sc_hd__buf_5.* is not part of the design)
	sed '/^    VDD,$$/d; /^ inout VDD;$$/d' $(VIEWS_OUT)/karisimbi_eq_pg.v > $(VIEWS_FAULT)/no_vdd_port.v
	$(call views_expect_failure,supply_netlist,VIEWS_YOSYS_CHECK=supply_netlist VIEWS_NETLIST=$(VIEWS_FAULT)/no_vdd_port.v \
	  yosys -q -c flow/views_check_yosys.tcl,Assertion failed)
	sed 's/related_pin : "fec_clk"/related_pin : "fe_clk"/' $(VIEWS_OUT)/karisimbi_eq_$(VIEWS_SLOW).lib > $(VIEWS_FAULT)/no_fec_clk.lib
	$(call views_expect_failure,liberty,VIEWS_CORNER=$(VIEWS_SLOW) VIEWS_LIBERTY=$(VIEWS_FAULT)/no_fec_clk.lib \
	  VIEWS_NETLIST=$(VIEWS_OUT)/karisimbi_eq.v VIEWS_LEF=$(VIEWS_OUT)/karisimbi_eq.lef \
	  sta -no_init -exit flow/views_check_liberty.tcl,no setup arcs against fec_clk)
	head -n 200 $(VIEWS_OUT)/karisimbi_eq_$(VIEWS_SLOW).lib > $(VIEWS_FAULT)/truncated.lib
	$(call views_expect_failure,liberty_yosys,VIEWS_YOSYS_CHECK=liberty VIEWS_LIBERTY=$(VIEWS_FAULT)/truncated.lib \
	  VIEWS_NETLIST=$(VIEWS_OUT)/karisimbi_eq.v yosys -q -c flow/views_check_yosys.tcl,ERROR)
	awk '/^\*D_NET/ && ++nets > 45000 {exit} {print}' $(VIEWS_OUT)/karisimbi_eq_$(VIEWS_SLOW).spef > $(VIEWS_FAULT)/half.spef
	$(call views_expect_failure,spef,VIEWS_SPEF=$(VIEWS_FAULT)/half.spef VIEWS_NETLIST=$(VIEWS_OUT)/karisimbi_eq.v \
	  sta -no_init -exit flow/views_check_spef.tcl,loaded drivers unannotated)
	sed 's/fe_tdata\[3\]/fe_tdatum[3]/' $(VIEWS_OUT)/karisimbi_eq_func.sdc > $(VIEWS_FAULT)/unknown_port.sdc
	$(call views_expect_failure,sdc,VIEWS_SDC=$(VIEWS_FAULT)/unknown_port.sdc VIEWS_NETLIST=$(VIEWS_OUT)/karisimbi_eq.v \
	  sta -no_init -exit flow/views_check_sdc.tcl,fe_tdatum\[3\].* not found)
	sed 's/related_pin : "[a-z_]*"/related_pin : "test_mode"/' $(VIEWS_OUT)/karisimbi_eq_$(VIEWS_SLOW).lib > $(VIEWS_FAULT)/no_arcs.lib
	$(call views_expect_failure,compare_arcs,python3 scripts/views_compare.py select $(VIEWS_FAULT)/no_arcs.lib \
	  $(VIEWS_FAULT)/ports.txt,LIBERTY COMPARE FAIL no setup)
	$(call views_expect_failure,compare_parse,python3 scripts/views_compare.py select $(VIEWS_FAULT)/truncated.lib \
	  $(VIEWS_FAULT)/ports.txt,LIBERTY COMPARE FAIL unclosed group)
	@echo "Every views check failed on its broken view"
