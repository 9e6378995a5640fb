# Pemba-VSU: build, simulation, flow and sign-off
ROOT := $(abspath .)
BUILD := $(ROOT)/build
SIGNOFF_CONFIG := signoff/pemba_vsu.toml

-include flow/settings.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/sim_checks.mk
-include scripts/layout_checks.mk
-include scripts/unit_checks.mk
-include scripts/ring_wait.mk
-include scripts/quad_sweep.mk
-include flow/handoff.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := $(wildcard tb/models/*.sv)
TEST ?= workload

.PHONY: help lint sim bench early floorplan-check chain-check model-test ci ci-checks ci-flow ci-function signoff own-checks

help:
	@echo "make lint | sim TEST=name | bench | read-check | ring-wait-check | scrub-claim-check | stitch-flow-check | ring-scheduler-check | request-pair-proof | synth | place | cts | grt | route | final | handoff | early | floorplan-check | model | model-test | ci | signoff | own-checks"

# RTL lint and a quick bench run of our own
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module pemba_vsu $(RTL_FILES) $(SIM_MODELS)

$(BUILD)/sim/Vpemba_vsu_tb: $(RTL_FILES) $(SIM_MODELS) $(wildcard tb/*.sv tb/*.svh)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  --Mdir $(BUILD)/sim -Itb --top-module pemba_vsu_tb $(SIM_MODELS) $(RTL_FILES) tb/pemba_vsu_tb.sv

sim: $(BUILD)/sim/Vpemba_vsu_tb
	$(BUILD)/sim/Vpemba_vsu_tb +test=$(TEST) +period_ns=1.25

# sign-off's bench, coverage and mutants, as CI runs them
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# sign-off's constraint and tap checks on the placed database
early: $(BUILD)/flow/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/4_place.odb --out $(BUILD)/signoff/early

floorplan-check: $(BUILD)/flow/4_place.odb
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# the same check on the final layout, with the chains as the tree stage stitched them
chain-check: $(BUILD)/flow/8_final.odb
	CHECK_DB=$(BUILD)/flow/8_final.odb CHECK_CHAINS=$(BUILD)/flow/reports/scan_chains_cts.txt \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

model-test:
	python3 -m pytest -q model

# what CI runs on every landing
# The function checks and the flow share nothing, so they run as two makes
# side by side. In one make, the slots left free while the technology set-up
# ran went to function checks, and synthesis began five minutes late in a
# clean-checkout run.
CI_FLOW_JOBS ?= 2
CI_FUNCTION_JOBS ?= 2
CI_THREADS ?= 8
ci:
	status=0; \
	$(MAKE) -j$(CI_FLOW_JOBS) --output-sync=target ci-flow THREADS=$(CI_THREADS) & flow=$$!; \
	$(MAKE) -j$(CI_FUNCTION_JOBS) --output-sync=target ci-function THREADS=$(CI_THREADS) || status=1; \
	wait $$flow || status=1; \
	exit $$status

ci-flow: place early floorplan-check floorplan-check-bad utilization-check-early utilization-check-bad
ci-function: bench model-test read-check read-check-bad ring-wait-check-bad xcheck xcheck-bad scrub-claim-check scrub-claim-check-bad stitch-flow-check stitch-flow-check-bad ring-scheduler-check ring-scheduler-check-bad request-pair-proof
ci-checks: ci-flow ci-function

# Sign-off from the final layout, then the project's own checks. Each part
# runs whatever the other gives, and the target fails if either failed. The
# run's figures go to runs/signoff.csv, which is committed with the run.
signoff: $(FLOW_DIR)/8_final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) -k own-checks SCAN_SHIFT_NETLIST=$(FLOW_DIR)/8_final.v || status=1; \
	exit $$status

own-checks: xcheck read-check ring-wait-check scan-shift floorplan-check chain-check layout-checks
