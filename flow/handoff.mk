# Hand-off views of the final layout, and the checks that they describe it

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS := $(ROOT)/scripts/handoff
HANDOFF_CORNERS ?= slow fast
HANDOFF_MODES ?= func shift
HANDOFF_CASES := $(ROOT)/tests/cases

FINAL_DB := $(FLOW_DIR)/8_final.odb
FINAL_NETLIST := $(FLOW_DIR)/8_final.v
FINAL_DEF := $(FLOW_DIR)/8_final.def
FINAL_SPEF := $(FLOW_DIR)/8_final.spef
FINAL_GDS := $(FLOW_DIR)/8_final.gds

# The final stage writes these beside its GDS.
$(FINAL_DB) $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_SPEF): $(FINAL_GDS) ;

# a mode-and-corner stem such as func_slow
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# One OpenSTA run: environment, script, log. A failed run shows the end of its log.
define run_sta
	mkdir -p $(HANDOFF_WORK)
	cd $(ROOT) && $(1) sta -no_init -no_splash -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# One OpenROAD run: environment, script, log
define run_handoff_openroad
	mkdir -p $(HANDOFF_WORK)
	cd $(ROOT) && $(1) openroad -exit -no_init -no_splash -threads $(THREADS) -log $(3) $(2)
endef

HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(DESIGN_TOP)_$(mode)_$(corner).sdc))
HANDOFF_LATE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.gds .v .spef .lef) $(HANDOFF_SDCS) $(HANDOFF_LATE_LIBS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner)_early.lib)
HANDOFF_CHECKS := $(HANDOFF_WORK)/abstract_check.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc_check_$(mode)_$(corner).txt)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/view_check_$(corner).txt)

# Measurements and the raw views stay for the record and for the bad cases.
HANDOFF_RECORDS := $(foreach stem,$(basename $(notdir $(HANDOFF_SDCS))),$(HANDOFF_WORK)/arrivals_$(stem:$(DESIGN_TOP)_%=%).txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(DESIGN_TOP)_$(corner)_raw.lib $(HANDOFF_WORK)/flat_slacks_$(corner).txt \
  $(HANDOFF_WORK)/view_$(corner).sdc)

.PHONY: handoff handoff-checks-bad abstract-check-bad arrivals-check-bad sdc-check-bad view-check-bad

handoff: $(HANDOFF_VIEWS) $(HANDOFF_RECORDS) $(HANDOFF_CHECKS)
	@cat $(HANDOFF_CHECKS) | grep -E '^check (abstract|sdc|view):'

# GDS, netlist and SPEF as the final stage wrote them
$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(FINAL_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).spef: $(FINAL_SPEF)
	mkdir -p $(@D)
	cp $< $@

# LEF abstract, read back with the outline of the final DEF
$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(FINAL_DB) $(HANDOFF_SCRIPTS)/abstract_lef.tcl $(HANDOFF_SCRIPTS)/geometry.tcl $(TECH_DIR)/tech.tcl
	$(call run_handoff_openroad,CORNERS=slow HANDOFF_DB=$< HANDOFF_LEF=$@,$(HANDOFF_SCRIPTS)/abstract_lef.tcl,$(HANDOFF_WORK)/abstract.log) \
	  || (rm -f $@ && false)

$(HANDOFF_WORK)/abstract_check.txt: $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(FINAL_DEF) $(HANDOFF_SCRIPTS)/check_lef.tcl $(HANDOFF_SCRIPTS)/geometry.tcl
	$(call run_handoff_openroad,HANDOFF_LEF=$< HANDOFF_DEF=$(FINAL_DEF),$(HANDOFF_SCRIPTS)/check_lef.tcl,$@.log)
	mv $@.log $@

# The bad abstract has an obstruction in the notch.
abstract-check-bad: $(HANDOFF_DIR)/$(DESIGN_TOP).lef
	mkdir -p $(HANDOFF_WORK) $(LOG_DIR)
	sed '/^  OBS$$/r $(HANDOFF_CASES)/abstract_bad/notch_obstruction.lef' $< > $(HANDOFF_WORK)/abstract_bad.lef
	cd $(ROOT) && ! HANDOFF_LEF=$(HANDOFF_WORK)/abstract_bad.lef HANDOFF_DEF=$(FINAL_DEF) \
	  openroad -exit -no_init -no_splash $(HANDOFF_SCRIPTS)/check_lef.tcl > $(LOG_DIR)/abstract_check_bad.log 2>&1
	$(call expect_lines,$(LOG_DIR)/abstract_check_bad.log,$(HANDOFF_CASES)/abstract_bad/expected.txt)

# SDC by mode and corner
# The sign-off helper's reference registers and their arrivals are measured
# on the final layout, with the flow's own slacks beside them.
$(HANDOFF_WORK)/arrivals_%.txt: $(FINAL_DB) $(FINAL_SPEF) $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_SCRIPTS)/clock_arrivals.tcl $(TECH_DIR)/tech.tcl
	$(call run_handoff_openroad,CORNERS=$(call corner_of,$*) HANDOFF_MODE=$(call mode_of,$*) \
	  HANDOFF_SDC=$(ROOT)/constraints/$(DESIGN_TOP)_$(call mode_of,$*).sdc HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(FINAL_SPEF) \
	  HANDOFF_OUT=$@,$(HANDOFF_SCRIPTS)/clock_arrivals.tcl,$(HANDOFF_WORK)/arrivals_$*.log) || (rm -f $@ && false)

$(HANDOFF_DIR)/sdc/$(DESIGN_TOP)_%.sdc: $(HANDOFF_WORK)/arrivals_%.txt $(HANDOFF_SCRIPTS)/write_sdc.py
	python3 $(HANDOFF_SCRIPTS)/write_sdc.py $(ROOT)/constraints/$(DESIGN_TOP)_$(call mode_of,$*).sdc $< --out $@

$(HANDOFF_WORK)/sdc_check_%.txt: $(HANDOFF_DIR)/sdc/$(DESIGN_TOP)_%.sdc $(HANDOFF_WORK)/arrivals_%.txt $(FINAL_NETLIST) $(FINAL_SPEF) \
  $(HANDOFF_SCRIPTS)/check_sdc.tcl $(HANDOFF_SCRIPTS)/sta_setup.tcl
	$(call run_sta,CORNERS=$(call corner_of,$*) HANDOFF_SDC=$< HANDOFF_FLOW=$(HANDOFF_WORK)/arrivals_$*.txt \
	  HANDOFF_NETLIST=$(FINAL_NETLIST) HANDOFF_SPEF=$(FINAL_SPEF),$(HANDOFF_SCRIPTS)/check_sdc.tcl,$@.log)
	mv $@.log $@

# The bad shift SDC holds scan_en before it takes its arrivals, so its
# reference registers come from the ungated registers alone.
ARRIVALS_BAD := $(HANDOFF_CASES)/arrivals_bad
arrivals-check-bad: $(FINAL_DB) $(FINAL_SPEF)
	mkdir -p $(HANDOFF_WORK) $(LOG_DIR)
	grep -v '^set_case_analysis 1 \[get_ports scan_en\]$$' $(SDC_SHIFT) \
	  | sed '/^source .*sdc\.tcl$$/i set_case_analysis 1 [get_ports scan_en]' > $(HANDOFF_WORK)/arrivals_bad.sdc
	cd $(ROOT) && ! CORNERS=slow HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_WORK)/arrivals_bad.sdc HANDOFF_DB=$(FINAL_DB) \
	  HANDOFF_SPEF=$(FINAL_SPEF) HANDOFF_OUT=$(HANDOFF_WORK)/arrivals_bad.txt \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(HANDOFF_SCRIPTS)/clock_arrivals.tcl > $(LOG_DIR)/arrivals_check_bad.log 2>&1
	$(call expect_lines,$(LOG_DIR)/arrivals_check_bad.log,$(ARRIVALS_BAD)/expected.txt)

# The bad SDC counts the budgets from the ideal clock edge, as one would if
# the helper were only left out.
SDC_BAD := $(HANDOFF_CASES)/handoff_sdc_bad
sdc-check-bad: $(HANDOFF_WORK)/arrivals_func_slow.txt
	mkdir -p $(HANDOFF_WORK) $(LOG_DIR)
	python3 $(HANDOFF_SCRIPTS)/write_sdc.py $(SDC_FUNC) $(SDC_BAD)/arrivals.txt --out $(HANDOFF_WORK)/sdc_bad.sdc
	cd $(ROOT) && ! CORNERS=slow HANDOFF_SDC=$(HANDOFF_WORK)/sdc_bad.sdc HANDOFF_FLOW=$< \
	  HANDOFF_NETLIST=$(FINAL_NETLIST) HANDOFF_SPEF=$(FINAL_SPEF) \
	  sta -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl > $(LOG_DIR)/sdc_check_bad.log 2>&1
	$(call expect_lines,$(LOG_DIR)/sdc_check_bad.log,$(SDC_BAD)/expected.txt)

# Liberty timing views of function mode, a late one for setup and an early
# one for hold at each corner
$(HANDOFF_WORK)/$(DESIGN_TOP)_%_raw.lib $(HANDOFF_WORK)/flat_slacks_%.txt $(HANDOFF_WORK)/view_%.sdc: $(HANDOFF_DIR)/sdc/$(DESIGN_TOP)_func_%.sdc $(FINAL_NETLIST) $(FINAL_SPEF) \
  $(HANDOFF_SCRIPTS)/timing_model.tcl $(HANDOFF_SCRIPTS)/port_slack.tcl $(HANDOFF_SCRIPTS)/sta_setup.tcl
	$(call run_sta,CORNERS=$* HANDOFF_SDC=$< HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/view_$*.sdc \
	  HANDOFF_FLAT_SLACKS=$(HANDOFF_WORK)/flat_slacks_$*.txt HANDOFF_LIBRARY=$(DESIGN_TOP)_$* \
	  HANDOFF_RAW_LIB=$(HANDOFF_WORK)/$(DESIGN_TOP)_$*_raw.lib HANDOFF_NETLIST=$(FINAL_NETLIST) HANDOFF_SPEF=$(FINAL_SPEF),$(HANDOFF_SCRIPTS)/timing_model.tcl,$(HANDOFF_WORK)/timing_model_$*.log)

$(HANDOFF_LATE_LIBS): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_WORK)/$(DESIGN_TOP)_%_raw.lib $(HANDOFF_WORK)/flat_slacks_%.txt \
  $(HANDOFF_SCRIPTS)/time_view.tcl $(HANDOFF_SCRIPTS)/calibrate_view.py
	$(call run_sta,CORNERS=$* HANDOFF_LATE_LIB=$< HANDOFF_EARLY_LIB=$< HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/view_$*.sdc \
	  HANDOFF_NETLIST=$(FINAL_NETLIST) HANDOFF_VIEW_SLACKS=$(HANDOFF_WORK)/raw_view_slacks_$*.txt,$(HANDOFF_SCRIPTS)/time_view.tcl,$(HANDOFF_WORK)/raw_view_$*.log)
	python3 $(HANDOFF_SCRIPTS)/calibrate_view.py $< $(HANDOFF_WORK)/flat_slacks_$*.txt $(HANDOFF_WORK)/raw_view_slacks_$*.txt \
	  --late $@ --early $(HANDOFF_DIR)/$(DESIGN_TOP)_$*_early.lib

$(HANDOFF_DIR)/$(DESIGN_TOP)_%_early.lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib ;

$(HANDOFF_WORK)/view_check_%.txt: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%_early.lib $(HANDOFF_WORK)/flat_slacks_%.txt \
  $(HANDOFF_SCRIPTS)/time_view.tcl
	$(call run_sta,CORNERS=$* HANDOFF_LATE_LIB=$< HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/$(DESIGN_TOP)_$*_early.lib \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/view_$*.sdc HANDOFF_NETLIST=$(FINAL_NETLIST) \
	  HANDOFF_VIEW_SLACKS=$(HANDOFF_WORK)/view_slacks_$*.txt HANDOFF_FLAT_SLACKS=$(HANDOFF_WORK)/flat_slacks_$*.txt,$(HANDOFF_SCRIPTS)/time_view.tcl,$@.log)
	mv $@.log $@

# The bad view is write_timing_model's own, before its margins are set.
VIEW_BAD := $(HANDOFF_CASES)/view_bad
view-check-bad: $(HANDOFF_WORK)/$(DESIGN_TOP)_slow_raw.lib $(HANDOFF_WORK)/flat_slacks_slow.txt
	mkdir -p $(LOG_DIR)
	cd $(ROOT) && ! CORNERS=slow HANDOFF_LATE_LIB=$< HANDOFF_EARLY_LIB=$< HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/view_slow.sdc \
	  HANDOFF_NETLIST=$(FINAL_NETLIST) HANDOFF_VIEW_SLACKS=$(HANDOFF_WORK)/view_bad_slacks_slow.txt \
	  HANDOFF_FLAT_SLACKS=$(HANDOFF_WORK)/flat_slacks_slow.txt \
	  sta -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/time_view.tcl > $(LOG_DIR)/view_check_bad.log 2>&1
	$(call expect_lines,$(LOG_DIR)/view_check_bad.log,$(VIEW_BAD)/expected.txt)

handoff-checks-bad: abstract-check-bad arrivals-check-bad sdc-check-bad view-check-bad
