# Ring-buffer read wait from the stitcher's ready row, with its bad case

.PHONY: ring-wait-check ring-wait-check-bad

# The check binds into every stitcher, so like the read check it is built as
# a second copy of the bench and run with every plusarg of sign-off's bench,
# with the same seed and unknown-value options.
RING_WAIT_DIR = $(BUILD)/ring_wait
RING_WAIT_BAD = $(ROOT)/tests/cases/ring_wait_bad
RING_WAIT_CHECK = $(ROOT)/tests/bench/ring_wait_check.sv
RING_WAIT_FILES = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(ROOT)/design.json)
RING_WAIT_TESTS = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"])' $(ROOT)/design.json)
RING_WAIT_MODELS = $(wildcard $(ROOT)/tb/models/*.sv)
RING_WAIT_BOUND ?= 4

# one build: folder holding rtl/, output folder
# The crossbar's assertion of the read bound would stop a run before the
# check reports, so assertions are left out as in the read check.
define ring_wait_build
	verilator --binary --timing --no-assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --Mdir $(2) -I$(ROOT)/tb --top-module pemba_vsu_tb $(RING_WAIT_MODELS) \
	  $(addprefix $(1)/,$(RING_WAIT_FILES)) $(RING_WAIT_CHECK) $(ROOT)/tb/pemba_vsu_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -40 $(2)/build.log; false; }
endef

# one run: build folder, log file, plusargs
define ring_wait_run
	(cd $(ROOT) && timeout 120 $(1)/Vpemba_vsu_tb +verilator+seed+1 +period_ns=1.25 $(3)) > $(2) 2>&1; \
	  echo "$(3): exit $$?"; grep -h '^ring-buffer wait' $(2) | grep -v 'check:' | sed 's/^/  /'; \
	  grep -hx 'ring-buffer wait check: [A-Z]*' $(2) || echo "  no summary"
endef

ring-wait-check:
	rm -rf $(RING_WAIT_DIR)/rtl && mkdir -p $(RING_WAIT_DIR)/rtl
	$(call ring_wait_build,$(ROOT),$(RING_WAIT_DIR)/rtl)
	status=0; \
	for plusarg in $(RING_WAIT_TESTS); do \
	  log=$(RING_WAIT_DIR)/rtl/$$(echo $$plusarg | tr -c 'a-z0-9\n' '_').log; \
	  $(call ring_wait_run,$(RING_WAIT_DIR)/rtl,$$log,$$plusarg +ring_wait_bound=$(RING_WAIT_BOUND)); \
	  grep -qx 'BENCH PASS' $$log && grep -qx 'ring-buffer wait check: PASS' $$log || status=1; \
	done; \
	exit $$status

# The RTL as it stands misses the bound, so the bad case is judged against
# the RTL's own worst wait on factor8 (W) rather than against the bound:
#  1. the RTL at the bound of 4 must fail, and gives W
#  2. the RTL at a bound of W must pass
#  3. a copy whose stitcher holds each request in a second register, taking
#     its turn a phase ahead, must fail at a bound of W with a worst above W
#  4. the RTL cut off by the bench's watchdog in mid-traffic must fail on the
#     waits left open, even at a bound no wait reaches
RING_WAIT_LOG = $(RING_WAIT_DIR)/bad

ring-wait-check-bad:
	rm -rf $(RING_WAIT_DIR)/bad && mkdir -p $(RING_WAIT_DIR)/bad/reference $(RING_WAIT_DIR)/bad/late
	$(call ring_wait_build,$(ROOT),$(RING_WAIT_DIR)/bad/reference)
	cd $(ROOT) && cp --parents $(RING_WAIT_FILES) $(RING_WAIT_DIR)/bad/late/
	patch -d $(RING_WAIT_DIR)/bad/late -p1 --fuzz=0 < $(RING_WAIT_BAD)/stitcher_late_request.patch
	$(call ring_wait_build,$(RING_WAIT_DIR)/bad/late,$(RING_WAIT_DIR)/bad/late)

	$(call ring_wait_run,$(RING_WAIT_DIR)/bad/reference,$(RING_WAIT_LOG)/bound.log,+test=factor8 +ring_wait_bound=4)
	grep -qx 'BENCH PASS' $(RING_WAIT_LOG)/bound.log
	grep -qx 'ring-buffer wait check: FAIL' $(RING_WAIT_LOG)/bound.log
	sed -n 's/^ring-buffer waits: .*, worst \([0-9]*\) cycles$$/\1/p' $(RING_WAIT_LOG)/bound.log > $(RING_WAIT_LOG)/worst
	test -s $(RING_WAIT_LOG)/worst

	$(call ring_wait_run,$(RING_WAIT_DIR)/bad/reference,$(RING_WAIT_LOG)/worst.log,+test=factor8 +ring_wait_bound=$$(cat $(RING_WAIT_LOG)/worst))
	grep -qx 'BENCH PASS' $(RING_WAIT_LOG)/worst.log
	grep -qx 'ring-buffer wait check: PASS' $(RING_WAIT_LOG)/worst.log

	$(call ring_wait_run,$(RING_WAIT_DIR)/bad/late,$(RING_WAIT_LOG)/late.log,+test=factor8 +ring_wait_bound=$$(cat $(RING_WAIT_LOG)/worst))
	while read -r expected; do \
	  grep -qF -- "$$expected" $(RING_WAIT_LOG)/late.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(RING_WAIT_BAD)/expected.txt
	late=$$(sed -n 's/^ring-buffer waits: .*, worst \([0-9]*\) cycles$$/\1/p' $(RING_WAIT_LOG)/late.log); \
	  test -n "$$late" && test "$$late" -gt "$$(cat $(RING_WAIT_LOG)/worst)"

	$(call ring_wait_run,$(RING_WAIT_DIR)/bad/reference,$(RING_WAIT_LOG)/cut.log,+test=workload +watchdog_us=3 +ring_wait_bound=1000)
	while read -r expected; do \
	  grep -qF -- "$$expected" $(RING_WAIT_LOG)/cut.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(RING_WAIT_BAD)/expected_cut.txt
	@echo "ring-buffer wait check refused $(RING_WAIT_BAD) as expected"
