# Layout checks of our own, for the targets that sign-off does not measure

LAYOUT_CHECKS := $(ROOT)/scripts/layout
LAYOUT_CASES := $(ROOT)/tests/cases

# databases the checks read
SLVT_DB ?= $(FLOW_DIR)/8_final.odb
UTILIZATION_STAGES ?= 2_floorplan 4_place 5_cts 6_grt 7_route 8_final
UTILIZATION_HELD ?= 2_floorplan
PORT_CLOCK_CTS_DB ?= $(FLOW_DIR)/5_cts.odb
PORT_CLOCK_ROUTED_DB ?= $(FLOW_DIR)/8_final.odb
PORT_CLOCK_ROUTED_SPEF ?= $(FLOW_DIR)/8_final.spef
PORT_CLOCK_CORNERS ?= slow fast
CLOCK_SKEW_CTS_DB ?= $(FLOW_DIR)/5_cts.odb
CLOCK_SKEW_ROUTED_DB ?= $(FLOW_DIR)/8_final.odb
CLOCK_SKEW_ROUTED_SPEF ?= $(FLOW_DIR)/8_final.spef
CLOCK_SKEW_CORNERS ?= slow fast typical
LAYER_RC_DB ?= $(FLOW_DIR)/7_route.odb
LAYER_RC_SOURCE_DB ?= $(FLOW_DIR)/7_route.odb
LAYER_RC_DUMP_DIR ?= $(REPORT_DIR)/layer_rc_dumps
SETUP_MARGIN_COUNT ?= 1000
STAGE_SLACK_FLOW_DIR ?= $(FLOW_DIR)
STAGE_SLACK_DIR ?= $(REPORT_DIR)/stage_slack

# one check in OpenROAD: environment, log name, script
define layout_check
	mkdir -p $(REPORT_DIR) $(LOG_DIR)
	cd $(ROOT) && $(1) openroad -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(REPORT_DIR)/$(2).txt $(LAYOUT_CHECKS)/$(3)
endef

# A bad case must fail, and its log must hold every line of its expected.txt.
define expect_lines
	cd $(ROOT) && while read -r expected; do \
	  grep -qF -- "$$expected" $(1) || { echo "not reported in $(1): $$expected"; exit 1; }; \
	done < $(2)
	@echo "$(notdir $(patsubst %/,%,$(dir $(2)))) refused as expected"
endef

.PHONY: layout-checks layout-checks-bad slvt-check utilization-check port-clock-check \
  clock-skew-check clock-skew-check-cts layer-rc-dump layer-rc-generate layer-rc-check setup-margin-check stage-slack \
  slvt-check-bad utilization-check-early utilization-check-bad port-clock-check-bad clock-skew-check-bad \
  layer-rc-check-bad setup-margin-check-bad

layout-checks: slvt-check utilization-check port-clock-check clock-skew-check layer-rc-check setup-margin-check
layout-checks-bad: slvt-check-bad utilization-check-bad port-clock-check-bad clock-skew-check-bad layer-rc-check-bad \
  setup-margin-check-bad

# SLVT share of the final cells
slvt-check:
	$(call layout_check,CHECK_DB=$(SLVT_DB),slvt_share,slvt_share.tcl)

slvt-check-bad:
	mkdir -p $(LOG_DIR)
	cd $(ROOT) && ! CHECK_DB=$(SLVT_DB) CHECK_EDIT=$(LAYOUT_CASES)/slvt_bad/edit.tcl \
	  openroad -exit -no_init -no_splash $(LAYOUT_CHECKS)/slvt_share.tcl > $(LOG_DIR)/slvt_check_bad.log 2>&1
	$(call expect_lines,$(LOG_DIR)/slvt_check_bad.log,$(LAYOUT_CASES)/slvt_bad/expected.txt)

# utilization of the L at each stage
UTILIZATION_DBS = $(foreach stage,$(UTILIZATION_STAGES),$(FLOW_DIR)/$(stage).odb)

utilization-check:
	$(call layout_check,CHECK_DB="$(UTILIZATION_DBS)" CHECK_HELD=$(FLOW_DIR)/$(UTILIZATION_HELD).odb,utilization,utilization.tcl)

# CI has the databases up to placement only.
utilization-check-early: $(FLOW_DIR)/4_place.odb
	$(MAKE) utilization-check UTILIZATION_STAGES="2_floorplan 4_place"

utilization-check-bad: $(FLOW_DIR)/$(UTILIZATION_HELD).odb
	mkdir -p $(LOG_DIR)
	cd $(ROOT) && ! CHECK_DB=$(FLOW_DIR)/$(UTILIZATION_HELD).odb CHECK_HELD=$(FLOW_DIR)/$(UTILIZATION_HELD).odb \
	  CHECK_EDIT=$(LAYOUT_CASES)/utilization_bad/edit.tcl \
	  openroad -exit -no_init -no_splash $(LAYOUT_CHECKS)/utilization.tcl > $(LOG_DIR)/utilization_check_bad.log 2>&1
	$(call expect_lines,$(LOG_DIR)/utilization_check_bad.log,$(LAYOUT_CASES)/utilization_bad/expected.txt)

# clock latency at the port registers, after the tree and after routing, at each corner
port-clock-check:
	mkdir -p $(REPORT_DIR)
	cd $(ROOT) && status=0; for corner in $(PORT_CLOCK_CORNERS); do \
	  CORNERS=$$corner CHECK_DB=$(PORT_CLOCK_CTS_DB) openroad -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(REPORT_DIR)/port_clock_cts_$$corner.txt $(LAYOUT_CHECKS)/port_clock.tcl || status=1; \
	  CORNERS=$$corner CHECK_DB=$(PORT_CLOCK_ROUTED_DB) CHECK_SPEF=$(PORT_CLOCK_ROUTED_SPEF) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(REPORT_DIR)/port_clock_routed_$$corner.txt $(LAYOUT_CHECKS)/port_clock.tcl || status=1; \
	done; exit $$status

port-clock-check-bad:
	mkdir -p $(LOG_DIR)
	cd $(ROOT) && ! CORNERS=slow CHECK_DB=$(PORT_CLOCK_CTS_DB) CHECK_EDIT=$(LAYOUT_CASES)/port_clock_bad/edit.tcl \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(LAYOUT_CHECKS)/port_clock.tcl > $(LOG_DIR)/port_clock_check_bad.log 2>&1
	$(call expect_lines,$(LOG_DIR)/port_clock_check_bad.log,$(LAYOUT_CASES)/port_clock_bad/expected.txt)

# insertion delay and skew of each clock and branch, after the tree and after routing, at each corner
# A branch mean may lie 15 ps from its clock's mean, and a register 30 ps
# (the plan's clock tree section).
export CLOCK_BRANCH_LIMIT_PS ?= 15
export CLOCK_REGISTER_LIMIT_PS ?= 30

clock-skew-check:
	mkdir -p $(REPORT_DIR)
	cd $(ROOT) && status=0; for corner in $(CLOCK_SKEW_CORNERS); do \
	  CORNERS=$$corner CHECK_DB=$(CLOCK_SKEW_CTS_DB) openroad -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(REPORT_DIR)/clock_skew_cts_$$corner.txt $(LAYOUT_CHECKS)/clock_skew.tcl || status=1; \
	  CORNERS=$$corner CHECK_DB=$(CLOCK_SKEW_ROUTED_DB) CHECK_SPEF=$(CLOCK_SKEW_ROUTED_SPEF) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(REPORT_DIR)/clock_skew_routed_$$corner.txt $(LAYOUT_CHECKS)/clock_skew.tcl || status=1; \
	done; exit $$status

# only the tree's database, for the clock tree stage
clock-skew-check-cts:
	mkdir -p $(REPORT_DIR)
	cd $(ROOT) && status=0; for corner in $(CLOCK_SKEW_CORNERS); do \
	  CORNERS=$$corner CHECK_DB=$(CLOCK_SKEW_CTS_DB) openroad -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(REPORT_DIR)/clock_skew_cts_$$corner.txt $(LAYOUT_CHECKS)/clock_skew.tcl || status=1; \
	done; exit $$status

clock-skew-check-bad:
	mkdir -p $(LOG_DIR)
	cd $(ROOT) && ! CORNERS=slow CHECK_DB=$(CLOCK_SKEW_CTS_DB) CHECK_EDIT=$(LAYOUT_CASES)/clock_skew_bad/edit.tcl \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(LAYOUT_CHECKS)/clock_skew.tcl > $(LOG_DIR)/clock_skew_check_bad.log 2>&1
	$(call expect_lines,$(LOG_DIR)/clock_skew_check_bad.log,$(LAYOUT_CASES)/clock_skew_bad/expected.txt)

# layer R and C of the estimates against OpenRCX
# The generator writes the flow's figures pooled over routed runs, each
# dumped first under its name: make layer-rc-dump LAYER_RC_RUN=rNN
# LAYER_RC_SOURCE_DB=.../7_route.odb for each, then make layer-rc-generate
# LAYER_RC_RUNS="rNN rMM ...".
layer-rc-dump:
	@test -n "$(LAYER_RC_RUN)" || { echo "layer-rc-dump: name the run of $(LAYER_RC_SOURCE_DB) in LAYER_RC_RUN"; exit 1; }
	$(call layout_check,CORNERS=slow LAYER_RC_SOURCE_DB=$(LAYER_RC_SOURCE_DB) LAYER_RC_RUN=$(LAYER_RC_RUN) \
	  LAYER_RC_DUMP=$(LAYER_RC_DUMP_DIR)/$(LAYER_RC_RUN).txt,layer_rc_dump_$(LAYER_RC_RUN),layer_rc_dump.tcl)

layer-rc-generate:
	@test -n "$(LAYER_RC_RUNS)" || { echo "layer-rc-generate: name the dumped runs in LAYER_RC_RUNS"; exit 1; }
	$(call layout_check,CORNERS=slow LAYER_RC_RUNS="$(LAYER_RC_RUNS)" LAYER_RC_DUMP_DIR=$(LAYER_RC_DUMP_DIR) \
	  LAYER_RC_OUT=$(ROOT)/flow/layer_rc.tcl,layer_rc_generate,layer_rc_generate.tcl)

layer-rc-check:
	$(call layout_check,CORNERS=slow CHECK_DB=$(LAYER_RC_DB),layer_rc,layer_rc.tcl)

layer-rc-check-bad:
	mkdir -p $(LOG_DIR)
	cd $(ROOT) && ! CORNERS=slow CHECK_DB=$(LAYER_RC_DB) CHECK_EDIT=$(LAYOUT_CASES)/layer_rc_bad/layer_rc.tcl \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(LAYOUT_CHECKS)/layer_rc.tcl > $(LOG_DIR)/layer_rc_check_bad.log 2>&1
	$(call expect_lines,$(LOG_DIR)/layer_rc_check_bad.log,$(LAYOUT_CASES)/layer_rc_bad/expected.txt)

# setup margin of each stage against the routed, extracted slack
setup-margin-check:
	mkdir -p $(REPORT_DIR)
	python3 $(LAYOUT_CHECKS)/setup_margin.py $(REPORT_DIR) --count $(SETUP_MARGIN_COUNT) > $(REPORT_DIR)/setup_margin.txt; \
	  status=$$?; cat $(REPORT_DIR)/setup_margin.txt; exit $$status

# The bad case is small, so it compares its eight worst endpoints.
setup-margin-check-bad:
	mkdir -p $(LOG_DIR)
	! python3 $(LAYOUT_CHECKS)/setup_margin.py $(LAYOUT_CASES)/setup_margin_bad --count 8 > $(LOG_DIR)/setup_margin_check_bad.log 2>&1
	$(call expect_lines,$(LOG_DIR)/setup_margin_check_bad.log,$(LAYOUT_CASES)/setup_margin_bad/expected.txt)

# The stages' databases of a routed run timed again on the present wire
# figures, and the setup margin table against that run's extracted slack.
# Each stage reads the corners it had, because the port budgets count from
# the register whose clock arrival lies nearest the mean at every corner
# read. STAGE_SLACK_EDIT can set other figures on top.
stage-slack:
	mkdir -p $(STAGE_SLACK_DIR)
	cp $(STAGE_SLACK_FLOW_DIR)/reports/route_endpoints.txt $(STAGE_SLACK_DIR)/
	cd $(ROOT) && for stage in place cts grt; do \
	  case $$stage in \
	    place) database=4_place corners=slow ;; \
	    cts) database=5_cts corners="slow fast" ;; \
	    grt) database=6_grt corners="slow fast" ;; \
	  esac; \
	  CORNERS="$$corners" CHECK_STAGE=$$stage CHECK_DB=$(STAGE_SLACK_FLOW_DIR)/$$database.odb \
	    CHECK_OUT=$(STAGE_SLACK_DIR)/$${stage}_endpoints.txt CHECK_EDIT=$(STAGE_SLACK_EDIT) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) -log $(STAGE_SLACK_DIR)/$$stage.log \
	    $(LAYOUT_CHECKS)/stage_slack.tcl || exit 1; \
	done
	python3 $(LAYOUT_CHECKS)/setup_margin.py $(STAGE_SLACK_DIR) --count $(SETUP_MARGIN_COUNT) > $(STAGE_SLACK_DIR)/setup_margin.txt; \
	  status=$$?; cat $(STAGE_SLACK_DIR)/setup_margin.txt; exit $$status
