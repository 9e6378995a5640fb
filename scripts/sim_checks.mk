# Four-state run of the RTL, ring-buffer read check and scan shift on the layout netlist, each with its bad case

.PHONY: sim-checks sim-checks-bad xcheck xcheck-bad read-check read-check-bad scan-shift scan-shift-bad

sim-checks: xcheck read-check scan-shift
sim-checks-bad: xcheck-bad read-check-bad scan-shift-bad

# four-state run
# Icarus does not read every construct of the RTL, so Yosys elaborates it
# with slang and lowers the processes without optimisation, and Icarus runs
# that. The clock gate and the macros keep their models from tb/models.
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_BAD = $(ROOT)/tests/cases/xcheck_bad
XCHECK_FILES = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(ROOT)/design.json)
XCHECK_TB = $(ROOT)/scripts/xcheck/pemba_vsu_xcheck_tb.sv
XCHECK_MODELS = $(wildcard $(ROOT)/tb/models/*.sv)
XCHECK_MODEL_NAMES = $(basename $(notdir $(XCHECK_MODELS)))

# one run: folder holding rtl/, output folder
define xcheck_run
	yosys -q -l $(2)/convert.log -p "read_slang --no-proc --top pemba_vsu \
	  $(foreach model,$(XCHECK_MODEL_NAMES),--blackboxed-module $(model)) \
	  $(addprefix $(1)/,$(XCHECK_FILES)) $(XCHECK_MODELS); \
	  hierarchy -top pemba_vsu; proc -noopt; bwmuxmap; write_verilog -noattr $(2)/pemba_vsu_rtl.v"
	iverilog -g2012 -o $(2)/xcheck.vvp -s pemba_vsu_xcheck_tb \
	  $(2)/pemba_vsu_rtl.v $(XCHECK_MODELS) $(XCHECK_TB) > $(2)/compile.log 2>&1 \
	  || { cat $(2)/compile.log; false; }
	timeout 300 vvp -n $(2)/xcheck.vvp > $(2)/xcheck.log 2>&1; echo $$? > $(2)/status; cat $(2)/xcheck.log
endef

xcheck:
	rm -rf $(XCHECK_DIR)/rtl && mkdir -p $(XCHECK_DIR)/rtl
	$(call xcheck_run,$(ROOT),$(XCHECK_DIR)/rtl)
	test "$$(cat $(XCHECK_DIR)/rtl/status)" = 0
	grep -qx 'xcheck: PASS' $(XCHECK_DIR)/rtl/xcheck.log

# A copy of the RTL whose patch_ready count register has lost its reset must fail.
xcheck-bad:
	rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad
	cd $(ROOT) && cp --parents $(XCHECK_FILES) $(XCHECK_DIR)/bad/
	patch -d $(XCHECK_DIR)/bad -p1 --fuzz=0 < $(XCHECK_BAD)/patch_queue_count_no_reset.patch
	$(call xcheck_run,$(XCHECK_DIR)/bad,$(XCHECK_DIR)/bad)
	test "$$(cat $(XCHECK_DIR)/bad/status)" != 0
	while read -r expected; do \
	  grep -qF -- "$$expected" $(XCHECK_DIR)/bad/xcheck.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(XCHECK_BAD)/expected.txt
	@echo "xcheck refused $(XCHECK_BAD) as expected"

# ring-buffer read check
# The check binds into ring_crossbar, and sign-off's bench may not reach
# inside the design, so it is built here as a second copy of the bench and
# run with every plusarg that sign-off's bench runs, with its seed and its
# unknown-value options.
READ_CHECK_DIR = $(BUILD)/read_check
READ_CHECK_BAD = $(ROOT)/tests/cases/read_check_bad
READ_CHECK_TESTS = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"])' $(ROOT)/design.json)

# one build and its runs: folder holding rtl/, output folder, plusargs
# The crossbar's own assertion of the same bound would stop a failing run
# before the checker reports, so it is left out here; sign-off's bench runs
# it.
define read_check_run
	verilator --binary --timing --no-assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --Mdir $(2) -I$(ROOT)/tb --top-module pemba_vsu_tb $(XCHECK_MODELS) $(addprefix $(1)/,$(XCHECK_FILES)) \
	  $(ROOT)/tb/ring_read_check.sv $(ROOT)/tb/pemba_vsu_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -40 $(2)/build.log; false; }
	status=0; \
	for plusarg in $(3); do \
	  log=$(2)/$$(echo $$plusarg | tr -c 'a-z0-9\n' '_').log; \
	  (cd $(ROOT) && timeout 120 $(2)/Vpemba_vsu_tb +verilator+seed+1 $$plusarg +period_ns=1.25) > $$log 2>&1; \
	  grep -qx 'BENCH PASS' $$log && grep -qx 'ring-buffer read check: PASS' $$log || status=1; \
	  echo "$$plusarg: $$(grep -h '^ring-buffer read' $$log | tr '\n' ' ')"; \
	done; \
	echo $$status > $(2)/status
endef

read-check:
	rm -rf $(READ_CHECK_DIR)/rtl && mkdir -p $(READ_CHECK_DIR)/rtl
	$(call read_check_run,$(ROOT),$(READ_CHECK_DIR)/rtl,$(READ_CHECK_TESTS))
	test "$$(cat $(READ_CHECK_DIR)/rtl/status)" = 0

# A copy of the RTL whose crossbar lets writes take a bank from a read in its slot must fail.
read-check-bad:
	rm -rf $(READ_CHECK_DIR)/bad && mkdir -p $(READ_CHECK_DIR)/bad
	cd $(ROOT) && cp --parents $(XCHECK_FILES) $(READ_CHECK_DIR)/bad/
	patch -d $(READ_CHECK_DIR)/bad -p1 --fuzz=0 < $(READ_CHECK_BAD)/crossbar_writes_first.patch
	$(call read_check_run,$(READ_CHECK_DIR)/bad,$(READ_CHECK_DIR)/bad,+test=factor8)
	test "$$(cat $(READ_CHECK_DIR)/bad/status)" != 0
	while read -r expected; do \
	  grep -qF -- "$$expected" $(READ_CHECK_DIR)/bad/_test_factor8.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(READ_CHECK_BAD)/expected.txt
	@echo "read check refused $(READ_CHECK_BAD) as expected"

# scan shift
# The routed netlist is used once the flow writes it, else one written here
# from the placed database. Cell functions come from the kit's typical
# Liberty. ICGx1 has no function there, so its model is the one in tb/models.
# The tree stage stitches the chains again, so any netlist but the placed
# one goes with the tree's chain list.
SCAN_SHIFT_DIR = $(BUILD)/scan_shift
SCAN_SHIFT_BAD = $(ROOT)/tests/cases/scan_shift_bad
SCAN_SHIFT_NETLIST = $(or $(wildcard $(FLOW_DIR)/8_final.v),$(SCAN_SHIFT_DIR)/4_place.v)
SCAN_SHIFT_CHAINS = $(FLOW_DIR)/reports/$(if $(filter %/4_place.v,$(SCAN_SHIFT_NETLIST)),scan_chains.txt,scan_chains_cts.txt)
SCAN_SHIFT_LIBS = $(foreach vt,$(VT_LIST),$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
SCAN_SHIFT_TB = $(ROOT)/scripts/scan_shift/pemba_vsu_scan_tb.sv
SCAN_SHIFT_PY = python3 $(ROOT)/scripts/scan_shift/chains.py --chains $(SCAN_SHIFT_CHAINS) --count $(SCAN_CHAINS)

$(SCAN_SHIFT_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb $(ROOT)/scripts/scan_shift/netlist.tcl
	mkdir -p $(SCAN_SHIFT_DIR)
	SCAN_DB=$< SCAN_NETLIST=$@ openroad -exit -no_init -no_splash -threads $(THREADS) \
	  $(ROOT)/scripts/scan_shift/netlist.tcl > $(SCAN_SHIFT_DIR)/netlist.log 2>&1 \
	  || { cat $(SCAN_SHIFT_DIR)/netlist.log; rm -f $@; false; }

$(SCAN_SHIFT_DIR)/cells.v: $(ROOT)/scripts/sim_checks.mk
	test -n "$(SCAN_SHIFT_LIBS)"
	mkdir -p $(SCAN_SHIFT_DIR)
	yosys -q -l $(SCAN_SHIFT_DIR)/cells.log \
	  -p "$(foreach lib,$(SCAN_SHIFT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# one run: netlist, output folder
define scan_shift_run
	$(SCAN_SHIFT_PY) --include $(2)/scan_chains.svh
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  --Mdir $(2) -I$(2) --top-module pemba_vsu_scan_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(1) $(SCAN_SHIFT_DIR)/cells.v $(wildcard $(ROOT)/tb/models/*.sv) $(SCAN_SHIFT_TB) > $(2)/build.log 2>&1 \
	  || { tail -40 $(2)/build.log; false; }
	timeout 300 $(2)/Vpemba_vsu_scan_tb > $(2)/scan_shift.log 2>&1; echo $$? > $(2)/status; cat $(2)/scan_shift.log
endef

scan-shift: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_DIR)/cells.v
	rm -rf $(SCAN_SHIFT_DIR)/netlist && mkdir -p $(SCAN_SHIFT_DIR)/netlist
	@echo "scan_shift: netlist $(SCAN_SHIFT_NETLIST)"
	$(call scan_shift_run,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DIR)/netlist)
	test "$$(cat $(SCAN_SHIFT_DIR)/netlist/status)" = 0
	grep -q '^scan_shift: PASS' $(SCAN_SHIFT_DIR)/netlist/scan_shift.log

# A netlist copy with one chain cut and two neighbours of another swapped must fail.
scan-shift-bad: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_DIR)/cells.v
	rm -rf $(SCAN_SHIFT_DIR)/bad && mkdir -p $(SCAN_SHIFT_DIR)/bad
	$(SCAN_SHIFT_PY) --edits $(SCAN_SHIFT_BAD)/edits.txt --netlist $(SCAN_SHIFT_NETLIST) \
	  --out $(SCAN_SHIFT_DIR)/bad/netlist.v
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/bad/netlist.v,$(SCAN_SHIFT_DIR)/bad)
	test "$$(cat $(SCAN_SHIFT_DIR)/bad/status)" != 0
	while read -r expected; do \
	  grep -qF -- "$$expected" $(SCAN_SHIFT_DIR)/bad/scan_shift.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(SCAN_SHIFT_BAD)/expected.txt
	@echo "scan shift refused $(SCAN_SHIFT_BAD) as expected"
