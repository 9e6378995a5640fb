# Unit testbenches of the edge-share table, the stitcher and the ring scheduler, each with its bad cases, and the proof of the stitcher's port-1 pair bit

.PHONY: scrub-claim-check scrub-claim-check-bad

# The table runs alone with its real clock gates, through the wrapper and the
# gate models in tb/models, and the macro model behind its bank wrapper.
SCRUB_CLAIM_DIR = $(BUILD)/scrub_claim
SCRUB_CLAIM_BAD = $(ROOT)/tests/cases/scrub_claim_bad
SCRUB_CLAIM_TB = $(ROOT)/tests/bench/edge_table_scrub_tb.sv
SCRUB_CLAIM_FILES = rtl/vsu_pkg.sv rtl/vsu_clock_gate.sv rtl/vsu_table_bank.sv rtl/edge_share_table.sv
SCRUB_CLAIM_MODELS = $(wildcard $(ROOT)/tb/models/*.sv)

# one build and run: folder holding rtl/, output folder
# The run is a few thousand cycles, so the model is compiled without
# optimisation, which halves the build.
define scrub_claim_run
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --Mdir $(2) --top-module edge_table_scrub_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(SCRUB_CLAIM_MODELS) $(addprefix $(1)/,$(SCRUB_CLAIM_FILES)) $(SCRUB_CLAIM_TB) > $(2)/build.log 2>&1 \
	  || { tail -40 $(2)/build.log; false; }
	timeout 120 $(2)/Vedge_table_scrub_tb +verilator+seed+1 > $(2)/scrub_claim.log 2>&1; \
	  echo $$? > $(2)/status; cat $(2)/scrub_claim.log
endef

scrub-claim-check:
	rm -rf $(SCRUB_CLAIM_DIR)/rtl && mkdir -p $(SCRUB_CLAIM_DIR)/rtl
	$(call scrub_claim_run,$(ROOT),$(SCRUB_CLAIM_DIR)/rtl)
	test "$$(cat $(SCRUB_CLAIM_DIR)/rtl/status)" = 0
	grep -qx 'scrub-claim check: PASS' $(SCRUB_CLAIM_DIR)/rtl/scrub_claim.log

# Each bad case is a copy of the RTL with one patch applied, and it must fail
# with the lines listed beside the patch. The run has to finish: a crash or
# time-out is not the failure we look for.
#   valid_behind_tag_gate     valid bits behind the tag gates, written from the claim
#   pointer_without_recent    the pointer before it skipped the last three claims
#   recent_claim_stuck_taken  every candidate of the pointer looks recently claimed
SCRUB_CLAIM_BAD_PATCHES = valid_behind_tag_gate pointer_without_recent recent_claim_stuck_taken
SCRUB_CLAIM_BAD_RUNS = $(addprefix scrub-claim-bad-,$(SCRUB_CLAIM_BAD_PATCHES))

.PHONY: $(SCRUB_CLAIM_BAD_RUNS)

scrub-claim-check-bad: $(SCRUB_CLAIM_BAD_RUNS)

$(SCRUB_CLAIM_BAD_RUNS): scrub-claim-bad-%:
	rm -rf $(SCRUB_CLAIM_DIR)/bad/$* && mkdir -p $(SCRUB_CLAIM_DIR)/bad/$*
	cd $(ROOT) && cp --parents $(SCRUB_CLAIM_FILES) $(SCRUB_CLAIM_DIR)/bad/$*/
	patch -d $(SCRUB_CLAIM_DIR)/bad/$* -p1 --fuzz=0 < $(SCRUB_CLAIM_BAD)/$*.patch
	$(call scrub_claim_run,$(SCRUB_CLAIM_DIR)/bad/$*,$(SCRUB_CLAIM_DIR)/bad/$*)
	test "$$(cat $(SCRUB_CLAIM_DIR)/bad/$*/status)" = 0
	! grep -qx 'scrub-claim check: PASS' $(SCRUB_CLAIM_DIR)/bad/$*/scrub_claim.log
	while read -r expected; do \
	  grep -qF -- "$$expected" $(SCRUB_CLAIM_DIR)/bad/$*/scrub_claim.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(SCRUB_CLAIM_BAD)/$*.txt
	@echo "scrub-claim check refused $*.patch as expected"

# Unit testbench of the stitcher: back-to-back jobs with every row written,
# their triangles against the stitch rule, no idle cycle between a job and a
# successor whose first points are queued, and the read ports' round robin
# in close jobs, with its bad cases
.PHONY: stitch-flow-check stitch-flow-check-bad

STITCH_FLOW_DIR = $(BUILD)/stitch_flow
STITCH_FLOW_BAD = $(ROOT)/tests/cases/stitch_flow_bad
STITCH_FLOW_TB = $(ROOT)/tests/bench/stitcher_flow_tb.sv
STITCH_FLOW_FILES = rtl/vsu_pkg.sv rtl/vsu_clock_gate.sv rtl/stitcher.sv
STITCH_FLOW_MODELS = $(wildcard $(ROOT)/tb/models/*.sv)

# one build and run: folder holding rtl/, output folder
define stitch_flow_run
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --Mdir $(2) --top-module stitcher_flow_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(STITCH_FLOW_MODELS) $(addprefix $(1)/,$(STITCH_FLOW_FILES)) $(STITCH_FLOW_TB) > $(2)/build.log 2>&1 \
	  || { tail -40 $(2)/build.log; false; }
	timeout 120 $(2)/Vstitcher_flow_tb +verilator+seed+1 > $(2)/stitch_flow.log 2>&1; \
	  echo $$? > $(2)/status; cat $(2)/stitch_flow.log
endef

stitch-flow-check:
	rm -rf $(STITCH_FLOW_DIR)/rtl && mkdir -p $(STITCH_FLOW_DIR)/rtl
	$(call stitch_flow_run,$(ROOT),$(STITCH_FLOW_DIR)/rtl)
	test "$$(cat $(STITCH_FLOW_DIR)/rtl/status)" = 0
	grep -qx 'stitch-flow check: PASS' $(STITCH_FLOW_DIR)/rtl/stitch_flow.log

# Bad cases, each a copy of the RTL with one patch, which must fail with the
# lines listed beside it.
#   job_load_late_inner  a job whose final step advances the inner chain
#                        loads the next job a cycle late (sign-off's mutant
#                        97 on f66d5a7, in every lane)
#   winding_swapped      every triangle in the other winding
#   favour_kept          a read port keeps its last chosen chain in front
#                        instead of alternating (sign-off's mutant 91 on
#                        f66d5a7, in the control draw)
STITCH_FLOW_BAD_PATCHES = job_load_late_inner winding_swapped favour_kept
STITCH_FLOW_BAD_RUNS = $(addprefix stitch-flow-bad-,$(STITCH_FLOW_BAD_PATCHES))

.PHONY: $(STITCH_FLOW_BAD_RUNS)

stitch-flow-check-bad: $(STITCH_FLOW_BAD_RUNS)

$(STITCH_FLOW_BAD_RUNS): stitch-flow-bad-%:
	rm -rf $(STITCH_FLOW_DIR)/bad/$* && mkdir -p $(STITCH_FLOW_DIR)/bad/$*
	cd $(ROOT) && cp --parents $(STITCH_FLOW_FILES) $(STITCH_FLOW_DIR)/bad/$*/
	patch -d $(STITCH_FLOW_DIR)/bad/$* -p1 --fuzz=0 < $(STITCH_FLOW_BAD)/$*.patch
	$(call stitch_flow_run,$(STITCH_FLOW_DIR)/bad/$*,$(STITCH_FLOW_DIR)/bad/$*)
	test "$$(cat $(STITCH_FLOW_DIR)/bad/$*/status)" = 0
	! grep -qx 'stitch-flow check: PASS' $(STITCH_FLOW_DIR)/bad/$*/stitch_flow.log
	while read -r expected; do \
	  grep -qF -- "$$expected" $(STITCH_FLOW_DIR)/bad/$*/stitch_flow.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(STITCH_FLOW_BAD)/$*.txt
	@echo "stitch-flow check refused $*.patch as expected"

# Unit testbench of the ring scheduler: every stitch job names open slots
# that hold its own rings, with one lane held on a job of a large patch,
# with a bad case
.PHONY: ring-scheduler-check ring-scheduler-check-bad

RING_SCHEDULER_DIR = $(BUILD)/ring_scheduler
RING_SCHEDULER_BAD = $(ROOT)/tests/cases/ring_scheduler_bad
RING_SCHEDULER_TB = $(ROOT)/tests/bench/ring_scheduler_tb.sv
RING_SCHEDULER_FILES = rtl/vsu_pkg.sv rtl/vsu_clock_gate.sv rtl/ring_scheduler.sv
RING_SCHEDULER_MODELS = $(wildcard $(ROOT)/tb/models/*.sv)

# one build and run: folder holding rtl/, output folder
define ring_scheduler_run
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --Mdir $(2) --top-module ring_scheduler_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(RING_SCHEDULER_MODELS) $(addprefix $(1)/,$(RING_SCHEDULER_FILES)) $(RING_SCHEDULER_TB) > $(2)/build.log 2>&1 \
	  || { tail -40 $(2)/build.log; false; }
	timeout 120 $(2)/Vring_scheduler_tb +verilator+seed+1 > $(2)/ring_scheduler.log 2>&1; \
	  echo $$? > $(2)/status; cat $(2)/ring_scheduler.log
endef

ring-scheduler-check:
	rm -rf $(RING_SCHEDULER_DIR)/rtl && mkdir -p $(RING_SCHEDULER_DIR)/rtl
	$(call ring_scheduler_run,$(ROOT),$(RING_SCHEDULER_DIR)/rtl)
	test "$$(cat $(RING_SCHEDULER_DIR)/rtl/status)" = 0
	grep -qx 'ring-scheduler check: PASS' $(RING_SCHEDULER_DIR)/rtl/ring_scheduler.log

# Bad cases, each a copy of the RTL with one patch, which must fail with the
# lines listed beside it.
#   opened_ring_kept  the count of opened rings is not cleared when a patch
#                     is accepted (sign-off's mutant 31 on f66d5a7)
RING_SCHEDULER_BAD_PATCHES = opened_ring_kept
RING_SCHEDULER_BAD_RUNS = $(addprefix ring-scheduler-bad-,$(RING_SCHEDULER_BAD_PATCHES))

.PHONY: $(RING_SCHEDULER_BAD_RUNS)

ring-scheduler-check-bad: $(RING_SCHEDULER_BAD_RUNS)

$(RING_SCHEDULER_BAD_RUNS): ring-scheduler-bad-%:
	rm -rf $(RING_SCHEDULER_DIR)/bad/$* && mkdir -p $(RING_SCHEDULER_DIR)/bad/$*
	cd $(ROOT) && cp --parents $(RING_SCHEDULER_FILES) $(RING_SCHEDULER_DIR)/bad/$*/
	patch -d $(RING_SCHEDULER_DIR)/bad/$* -p1 --fuzz=0 < $(RING_SCHEDULER_BAD)/$*.patch
	$(call ring_scheduler_run,$(RING_SCHEDULER_DIR)/bad/$*,$(RING_SCHEDULER_DIR)/bad/$*)
	test "$$(cat $(RING_SCHEDULER_DIR)/bad/$*/status)" = 0
	! grep -qx 'ring-scheduler check: PASS' $(RING_SCHEDULER_DIR)/bad/$*/ring_scheduler.log
	while read -r expected; do \
	  grep -qF -- "$$expected" $(RING_SCHEDULER_DIR)/bad/$*/ring_scheduler.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(RING_SCHEDULER_BAD)/$*.txt
	@echo "ring-scheduler check refused $*.patch as expected"

# Proof that sign-off's mutant 90 on f66d5a7 (request_pair[1] loaded in every
# cycle) stores every row from port 1 with the RTL's pair bit. The stitcher
# is mutated and given a shadow of the RTL's register, and SymbiYosys runs
# PDR from a start of zeros. The proof task must pass. Its two bad tasks
# must each fail with a counterexample: the lane's gate may close while a
# read is out, and the mutant's pair bit inverted.
.PHONY: request-pair-proof

REQUEST_PAIR_DIR = $(BUILD)/request_pair_proof
REQUEST_PAIR_CASE = $(ROOT)/tests/cases/request_pair_proof

request-pair-proof:
	rm -rf $(REQUEST_PAIR_DIR) && mkdir -p $(REQUEST_PAIR_DIR)/models
	cd $(ROOT) && cp --parents rtl/vsu_pkg.sv rtl/vsu_clock_gate.sv rtl/stitcher.sv $(REQUEST_PAIR_DIR)/
	patch -d $(REQUEST_PAIR_DIR) -p1 --fuzz=0 < $(REQUEST_PAIR_CASE)/mutant_with_shadow.patch
	cp $(ROOT)/tb/models/ICG*.sv $(REQUEST_PAIR_DIR)/models/
	cp $(REQUEST_PAIR_CASE)/request_pair_wrapper.sv $(REQUEST_PAIR_CASE)/request_pair.sby $(REQUEST_PAIR_DIR)/
	cd $(REQUEST_PAIR_DIR) && timeout 300 sby -f request_pair.sby > sby.log 2>&1; \
	  grep -E 'DONE|failed assertion' $(REQUEST_PAIR_DIR)/sby.log
	grep -q 'request_pair_proof\] DONE (PASS' $(REQUEST_PAIR_DIR)/sby.log
	grep -q 'request_pair_gate_may_close\] DONE (FAIL' $(REQUEST_PAIR_DIR)/sby.log
	grep -q 'request_pair_pair_inverted\] DONE (FAIL' $(REQUEST_PAIR_DIR)/sby.log
	@echo "request-pair proof passed, and both bad tasks failed as expected"
