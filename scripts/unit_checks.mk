# Unit testbench of the edge-share table's scrub against same-cycle claims and its victim rule, with bad cases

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
