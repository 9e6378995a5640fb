# Throughput sweep over quads of the specification's factor range

.PHONY: quad-sweep

# Each shape streams 60 lone fractional-odd quads through the bench's
# run_quad_stream. The bench gains one run for this, read from a shape list,
# and is built apart with sign-off's seed and unknown-value options.
QUAD_SWEEP_DIR ?= $(BUILD)/quad_sweep
QUAD_SWEEP_SET ?= all
QUAD_SWEEP_JOBS ?= 8
QUAD_SWEEP_RTL ?= $(ROOT)
QUAD_SWEEP_FILES = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(ROOT)/design.json)

quad-sweep:
	rm -rf $(QUAD_SWEEP_DIR) && mkdir -p $(QUAD_SWEEP_DIR)/sim $(QUAD_SWEEP_DIR)/runs
	sed '/"resets": run_resets();/r $(ROOT)/tests/sweep/sweep_case.svh' $(ROOT)/tb/pemba_vsu_tb.sv > $(QUAD_SWEEP_DIR)/pemba_vsu_tb.sv
	grep -q '"quad_sweep"' $(QUAD_SWEEP_DIR)/pemba_vsu_tb.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --Mdir $(QUAD_SWEEP_DIR)/sim -I$(ROOT)/tb --top-module pemba_vsu_tb \
	  $(wildcard $(ROOT)/tb/models/*.sv) $(addprefix $(QUAD_SWEEP_RTL)/,$(QUAD_SWEEP_FILES)) $(QUAD_SWEEP_DIR)/pemba_vsu_tb.sv \
	  > $(QUAD_SWEEP_DIR)/sim/build.log 2>&1 || { tail -40 $(QUAD_SWEEP_DIR)/sim/build.log; false; }
	python3 $(ROOT)/tests/sweep/quad_shapes.py $(QUAD_SWEEP_SET) > $(QUAD_SWEEP_DIR)/shapes.txt
	split -n r/$(QUAD_SWEEP_JOBS) $(QUAD_SWEEP_DIR)/shapes.txt $(QUAD_SWEEP_DIR)/runs/shapes_
	ls $(QUAD_SWEEP_DIR)/runs/shapes_* | xargs -P $(QUAD_SWEEP_JOBS) -I{} sh -c \
	  '$(QUAD_SWEEP_DIR)/sim/Vpemba_vsu_tb +verilator+seed+1 +period_ns=1.25 +test=quad_sweep +shapes={} +watchdog_us=2000000 > {}.log 2>&1 || true'
	python3 $(ROOT)/tests/sweep/sweep_summary.py --csv $(QUAD_SWEEP_DIR)/rates.csv $(QUAD_SWEEP_DIR)/shapes.txt \
	  $(QUAD_SWEEP_DIR)/runs/*.log
