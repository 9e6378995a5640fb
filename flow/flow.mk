# Flow stages up to synthesis; flow/layout.mk carries floorplan, power grid and placement

FLOW := $(ROOT)/flow
DESIGN_JSON := $(ROOT)/design.json
export TECH_DIR := $(ROOT)/build/tech
export FLOW_DIR := $(ROOT)/build/flow
export REPORT_DIR := $(FLOW_DIR)/reports
export LOG_DIR := $(FLOW_DIR)/logs

# design.json gives the top and the RTL in reading order
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(*value if isinstance(value, list) else [value])' $(DESIGN_JSON) $(1))
export DESIGN_TOP := $(call design_field,top)
export RTL_FILES := $(addprefix $(ROOT)/,$(call design_field,files))
export SDC_FUNC := $(ROOT)/constraints/pemba_vsu_func.sdc
export SDC_SHIFT := $(ROOT)/constraints/pemba_vsu_shift.sdc

# one OpenROAD stage: name of its log, script
define run_openroad
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	cd $(ROOT) && THREADS=$(call stage_threads,$(1)) openroad -exit -no_init -no_splash -threads $(call stage_threads,$(1)) \
	  -log $(LOG_DIR)/$(1).log $(2)
endef

.PHONY: tech synth

# technology set-up
tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/tech.tcl: $(FLOW)/tech_setup.py $(FLOW)/settings.mk $(DESIGN_JSON)
	python3 $(FLOW)/tech_setup.py --out $(TECH_DIR) --design $(DESIGN_JSON)

# synthesis, then a first timing look at the slow corner with ideal wires
synth: $(FLOW_DIR)/1_synth.v $(REPORT_DIR)/synth_timing.txt

$(FLOW_DIR)/1_synth.v: $(TECH_DIR)/tech.tcl $(FLOW)/synth.tcl $(FLOW)/settings.mk $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	cd $(ROOT) && TMPDIR=/tmp yosys -q -c $(FLOW)/synth.tcl -l $(LOG_DIR)/1_synth.log

# cells by unit, with the hierarchy kept (a report, not a flow stage)
SYNTH_UNITS_REPORT ?= $(REPORT_DIR)/synth_units.txt
synth-units: $(TECH_DIR)/tech.tcl $(FLOW)/synth_units.tcl $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	cd $(ROOT) && SYNTH_UNITS_REPORT=$(SYNTH_UNITS_REPORT) TMPDIR=/tmp yosys -q -c $(FLOW)/synth_units.tcl -l $(LOG_DIR)/synth_units.log

define synth_timing_script
source $(FLOW)/common.tcl
load_stage 1_synth
check_constraints
set report $(REPORT_DIR)/synth_timing.txt
report_tns > $$report
report_wns >> $$report
report_worst_slack -max >> $$report
report_worst_slack -min >> $$report
report_checks -path_delay max -group_path_count 40 -format end >> $$report
report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {fanout} -digits 1 >> $$report
report_checks -path_delay max -path_group core_clk -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -fields {fanout} -digits 1 >> $$report
report_checks -path_delay min -group_path_count 5 -format end >> $$report
endef

$(REPORT_DIR)/synth_timing.txt: export CORNERS = slow
$(REPORT_DIR)/synth_timing.txt: $(FLOW_DIR)/1_synth.v $(SDC_FUNC) $(FLOW)/common.tcl
	$(file >$(FLOW_DIR)/synth_timing.tcl,$(synth_timing_script))
	$(call run_openroad,1_synth_timing,$(FLOW_DIR)/synth_timing.tcl)

-include $(FLOW)/layout.mk
