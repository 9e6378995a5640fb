# Floorplan, power grid and placement: settings by stage, then the rules

# floorplan
# Each leg holds an upright 84 um fakeram_256x128 with its halos, and the
# core margin is four rows. The patch column, the two channels and the hold
# band set where the macros go.
export LEG_HEIGHT_UM ?= 96
# The outline fixed at RTL freeze, from the scan-swapped netlist at 53%
export OUTLINE_WIDTH_UM ?= 246.132
export CORE_MARGIN_UM ?= 1.08
export PATCH_COLUMN_UM ?= 28
export TABLE_CHANNEL_UM ?= 30
export BANK_CHANNEL_UM ?= 20
export HOLD_ROOM_UM ?= 2
export TAP_DISTANCE_UM ?= 25
export PIN_LAYERS_HORIZONTAL ?= M4 M6
export PIN_LAYERS_VERTICAL ?= M5 M7

# power grid
export PDN_CUT_PITCH_M6_M7 ?= 0.078
export PDN_CUT_PITCH_M8_M9 ?= 0.114

# placement
export PLACE_DENSITY ?= 0.65
export PLACE_PAD_SITES ?= 0
export PLACE_TIMING_DRIVEN ?= 0
export PLACE_TIMING_OVERFLOW ?= 20
export PLACE_ROUTABILITY ?= 0
# M4 to M7 are little used (M7 carried 4 to 10% of its tracks in runs r05
# and r07), so they keep most of their tracks for the router.
export ROUTING_LAYER_ADJUSTMENT ?= 0.15
export PLACE_SETUP_MARGIN_PS ?= 0
export PLACE_MAX_FANOUT ?= 32
export PLACE_GATE_ADVANCE_PS ?= 160
export PLACE_ENTRY_GATE_ADVANCE_PS ?= 40
export ENDPOINT_COUNT ?= 100000
export CLOCK_PORTS ?= core_clk apb_clk

# clock tree
# The root buffer drives the trunk from the west pin. Clusters of about 20
# flops within 20 um keep the leaf slew under the 60 ps limit at TT. With
# 40 um, a leaf spread over 29 um got 108 ps of wire delay and 323 ps of
# slew at its far flop on the global-route estimate, 118 ps of skew against
# its neighbour in the ring scheduler (run r07).
export MACRO_CLOCK_PIN ?= clk
export CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE ?= 20
export CTS_CLUSTER_DIAMETER ?= 20
export CTS_BUFFER_DISTANCE ?= 60
# Clock gates are found by master. A delay buffer adds 25 to 28 ps at the
# slow corner ahead of a tree buffer, which sets how closely the branches
# and leaves can be balanced. A leaf whose mean lies more than
# CTS_LEAF_SKEW_PS from its clock's mean is mended in the tree stage: a far
# branch buffer is moved to its leaves, an early leaf's registers go behind
# delay buffers, and a late leaf's buffer is swapped to a faster threshold
# voltage.
export CLOCK_GATE_MASTERS ?= ICGx*
export CTS_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
export CTS_DELAY_STEP_PS ?= 27
export CTS_LEAF_SKEW_PS ?= 20
export CTS_BALANCE_ROUNDS ?= 3
# An entry gate drives one array word (at most 64 flops, by the RTL's rule)
# and gets no tree below it. Each is trimmed to within this much of its
# clock's mean at SS, half the branch limit of the clock skew check.
export ENTRY_GATE_MAX_SINKS ?= 64
export ENTRY_GATE_TRIM_PS ?= 7
export ENTRY_GATE_TRIM_ROUNDS ?= 10
export ENTRY_GATE_TRIM_BUFFER ?= BUFx2_ASAP7_75t_SL
# A word whose flops spread wider than this (width plus height) is split
# among copies of its gate, down to parts of this many flops at least.
export ENTRY_GATE_SPAN_UM ?= 40
export ENTRY_GATE_SPLIT_MIN_FLOPS ?= 2
# Entry gates are sized for this clock-pin slew at the slow corner on
# placement estimates. TT reads at least 1/1.19 of it, and routing added up
# to 38% on a few of the triangle queue's words in r27 (63.6 ps at TT).
# At 50 ps the tree took twice as many x8DC gates, whose clock pins load
# their leaf three times as much, and a leaf of 20 gates came 36.8 ps late
# after the trim, so the few slow words are left to the global route stage.
export ENTRY_GATE_SLEW_PS ?= 55
export ENTRY_GATE_DC_PENALTY_PS ?= 5
export ENTRY_GATE_LEAD_PS ?= 25

# timing repair after the tree and at global route
# Hold is repaired in function and shift mode at both stages. Each margin
# covers the loss of hold slack from that stage's estimate to the extracted
# routes, endpoint by endpoint at the fast corner over the endpoints within
# 40 ps of a miss, in the signed-off runs r21 and r23: 99.9% lost at most
# 12.6 ps from the tree and 13.2 ps from global route (worst 26.8 and
# 23.8 ps, both at SRAM inputs, which the routed ECO repairs to 5 ps). The
# tree's 20 ps of r08 sat 1.6 ps above the slack of a scan hop within one
# leaf (18.4 ps), and two thirds of r23's hold buffers went on such hops.
# The setup loss is how far the shift-mode repair may move the functional
# setup.
export SETUP_SLACK_MARGIN_PS ?= 0
export HOLD_SLACK_MARGIN_PS ?= 15
export GRT_HOLD_SLACK_MARGIN_PS ?= 15
export SHIFT_SETUP_LOSS_PS ?= 1
export MAX_UTILIZATION_PCT ?= 75
export REPAIR_TNS_PCT ?= 100

# global route
# M2 and M3 carry the pin access, and with the common 0.25 the detailed
# router left 49,863 violations after its first pass, two thirds of them
# on M2 (run r06). These keep more of their tracks free.
export GRT_ADJUSTMENT_M2 ?= 0.55
export GRT_ADJUSTMENT_M3 ?= 0.40
# In run r08 no pin was over the 320 ps slew limit on this estimate, and
# 214 were at the slow corner after routing, with up to 1.53 times their
# estimated slew. The margin keeps every estimate under 320 / 1.53 ps.
# Capacitance and fanout broke no limit after routing, and capacitance
# keeps a smaller margin.
export GRT_SLEW_MARGIN_PCT ?= 35
export GRT_CAP_MARGIN_PCT ?= 10
export GRT_MAX_FANOUT ?= 32

# routed ECO
# Sign-off times one corner a session and reads -1.8 ps where the flow,
# with both corners loaded, read +2.0 ps on the same layout (run r08), so
# the swaps aim a few picoseconds above zero.
export ECO_SETUP_MARGIN_PS ?= 5
# A gated clock branch whose routed mean lies further than this from its
# clock's mean at SS gets its feed swapped to another threshold voltage
# before the setup repair. The 3 ps under the check's 15 ps are for TT,
# which this stage does not load: in r14 a branch read up to 2.9 ps further
# from the mean at TT or FF than at SS. One swap of a feed buffer moved its
# branch 5 to 8 ps at SS, so a much tighter limit would overshoot.
export ECO_CLOCK_BRANCH_LIMIT_PS ?= 12
# A swap is kept though another branch or register already past its limit
# moves this much further out with the clock's mean (r15: one swap moved
# the mean about 0.2 ps, while a feed swap moves its own branch 5 to 8 ps).
export ECO_CLOCK_MEAN_SHIFT_PS ?= 0.5
# A register whose clock arrives further than this from its clock's mean at
# SS or FF gets the repeater on its clock pin swapped toward the mean, after
# the branch step; 3 ps under the check's 30 ps for TT, as for the branches
# (r16: one register of lane 1 read +32.6 ps at SS on the final layout).
# The step makes at most ECO_CLOCK_LEAF_SWAPS tries.
export ECO_CLOCK_REGISTER_LIMIT_PS ?= 27
export ECO_CLOCK_LEAF_SWAPS ?= 40
# Register clock pins are held to this slew at SS, in the ECO's swaps and
# in its clock gate step. On r28's routes sign-off read 0.64 to 0.89 of the
# SS slew at TT, and the highest ratios were on the slowest pins (x8DC
# gates near 74 ps). At 70 ps, 67 pins came out over 60 ps at TT. At 64 ps
# the ratio bounds TT at 57 ps, and on r28 no pin under it read more than
# 53.4 ps at TT.
export ECO_CLOCK_SLEW_PS ?= 64
# The step is off. On r30 its split halves came out up to 66 ps later than
# the Liberty table's estimate once their nets were routed, hold fell to
# -7.8 ps at FF on shift paths into the factor decoder, and 25 register
# clock pins still read over 64 ps at SS (worst 76.4 ps). With it at 0 the
# step only reports the pins over the limit (reports/eco_clock_slew.txt).
export ECO_CLOCK_SLEW_FIX ?= 0
# Hold buffers added on the routed block aim as far above zero as the
# swaps do, for the same reason: sign-off times one corner a session on its
# own extraction.
export ECO_HOLD_MARGIN_PS ?= 5
# A net that repair_design leaves over the slew limit is split; when its
# driver is not a buffer, the far loads get this one.
export ECO_SLEW_BUFFER ?= BUFx12f_ASAP7_75t_R
# The changed nets are routed in a session of their own, on the patched
# block read from DEF with every other net held as special wiring. Read
# from .odb, the router crashed writing its pin access back (signal 11 in
# dbITerm::setAccessPoint). On a copy of r11's ECO database (7 hold buffers
# and one slew split, 15 nets) it left no violation after three passes, in
# 6 to 7 min at 6.2 GB at most. With this at 0 the step lists what it would
# change and keeps the database as it came.
export ECO_ROUTE_CHANGED_NETS ?= 1
# Routed nets farther than this from every changed net's guides keep no
# shapes in that session, to save the router's memory. A GCell is 0.57 um.
export ECO_ROUTE_WINDOW_UM ?= 20
# Nets whose wires the ECO's last step takes off and routes again with the
# changed nets, for a spot that detailed route left and sign-off's routing
# or DRC check found. Each run names its own, on make's command line.
export ECO_REROUTE_NETS ?=
# The ECO's session routes a few hundred nets. On r28's copy it spent 25 of
# its 52 minutes on iterations that left the same 5 violations.
export ECO_ROUTE_END_ITERATION ?= 24
# Unchanged nets with low-metal shapes this close to a changed cell are
# routed again with the changed nets (corner spacing reaches past the box).
export ECO_CELL_HALO_UM ?= 0.2

# detailed route and final
export ROUTE_END_ITERATION ?= 64
export GDS_ALLOW_EMPTY ?= fakeram.*

# scan
export SCAN_CHAINS ?= 8
export SCAN_CORE_CLOCK ?= core_clk
export SCAN_APB_CLOCK ?= apb_clk
export SCAN_STRIP_UM ?= 4
export SCAN_FIRST_STAGES ?= *u_*sync*stage1* *.stage1*
export SCAN_ASYNC_PORTS ?= core_rst_n apb_rst_n

.PHONY: floorplan pdn place cts grt route eco final floorplan-check-bad

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb

# output slew of the kit's clock gates at the slow corner, for the tree stage
$(TECH_DIR)/clock_gates.tcl: $(TECH_DIR)/tech.tcl $(FLOW)/clock_gate_table.py
	python3 $(FLOW)/clock_gate_table.py $(TECH_DIR)/lib_slow.txt $@

grt: $(FLOW_DIR)/6_grt.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/7_eco_route.odb
final: $(FLOW_DIR)/8_final.gds $(REPORT_DIR)/final.png

# These stages time setup only, so they read the slow corner alone.
$(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/4_place.odb: export CORNERS = slow

LAYOUT_INPUTS := $(FLOW)/common.tcl $(FLOW)/layer_rc.tcl $(ROOT)/scripts/layout/endpoint_slack.tcl $(FLOW)/settings.mk $(FLOW)/layout.mk $(TECH_DIR)/tech.tcl $(SDC_FUNC)

# A stage that stops after writing its database must not leave it behind.
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW)/scan.tcl $(LAYOUT_INPUTS)
	$(call run_openroad,2_floorplan,$(FLOW)/floorplan.tcl) || (rm -f $@ && false)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW)/pdn.tcl $(LAYOUT_INPUTS)
	$(call run_openroad,3_pdn,$(FLOW)/pdn.tcl) || (rm -f $@ && false)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb $(FLOW)/place.tcl $(FLOW)/scan.tcl $(LAYOUT_INPUTS)
	$(call run_openroad,4_place,$(FLOW)/place.tcl) || (rm -f $@ && false)

# From the tree on, repair and reports need the slow and fast corners.
$(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/6_grt.odb $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco_route.odb \
  $(FLOW_DIR)/8_final.gds: export CORNERS = slow fast

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb $(FLOW)/cts.tcl $(FLOW)/scan_reorder.tcl $(ROOT)/scripts/layout/clock_branches.tcl \
  $(TECH_DIR)/clock_gates.tcl $(LAYOUT_INPUTS)
	$(call run_openroad,5_cts,$(FLOW)/cts.tcl) || (rm -f $@ && false)

$(FLOW_DIR)/6_grt.odb: $(FLOW_DIR)/5_cts.odb $(FLOW)/grt.tcl $(LAYOUT_INPUTS)
	$(call run_openroad,6_grt,$(FLOW)/grt.tcl) || (rm -f $@ && false)

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_grt.odb $(FLOW)/route.tcl $(LAYOUT_INPUTS)
	$(call run_openroad,7_route,$(FLOW)/route.tcl) || (rm -f $@ && false)

# The ECO has three steps: threshold voltage swaps chosen on the extracted
# routes, the swaps applied with every wire kept, then buffers for what is
# left, with only their nets routed again.
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_route.odb $(FLOW)/eco.tcl $(FLOW)/eco_apply.tcl \
  $(ROOT)/scripts/layout/clock_branches.tcl $(LAYOUT_INPUTS)
	$(call run_openroad,7_eco,$(FLOW)/eco.tcl) || (rm -f $@ && false)
	$(call run_openroad,7_eco_apply,$(FLOW)/eco_apply.tcl) || (rm -f $@ && false)

$(FLOW_DIR)/7_eco_route.odb: $(FLOW_DIR)/7_eco.odb $(FLOW)/eco_route.tcl $(FLOW)/eco_route_nets.tcl \
  $(ROOT)/scripts/layout/clock_branches.tcl $(TECH_DIR)/clock_gates.tcl $(LAYOUT_INPUTS)
	$(call run_openroad,7_eco_route,$(FLOW)/eco_route.tcl) || (rm -f $@ && false)

$(FLOW_DIR)/8_final.gds: $(FLOW_DIR)/7_eco_route.odb $(FLOW)/final.tcl $(LAYOUT_INPUTS)
	$(call run_openroad,8_final,$(FLOW)/final.tcl) || (rm -f $@ && false)

$(REPORT_DIR)/final.png: $(FLOW_DIR)/8_final.gds $(FLOW)/routed_image.py
	klayout -zz -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd image=$@ -r $(FLOW)/routed_image.py

# The floorplan check must refuse the bad settings and chains kept under
# tests/cases, with a line for each fault listed there.
FLOORPLAN_BAD := tests/cases/floorplan_bad
floorplan-check-bad: $(FLOW_DIR)/4_place.odb
	mkdir -p $(LOG_DIR)
	cd $(ROOT) && ! CHECK_SETTINGS="flow/settings.mk flow/layout.mk $(FLOORPLAN_BAD)/settings.mk" \
	  CHECK_CHAINS=$(FLOORPLAN_BAD)/scan_chains.txt \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(LOG_DIR)/floorplan_check_bad.log 2>&1
	cd $(ROOT) && while read -r expected; do \
	  grep -qF -- "$$expected" $(LOG_DIR)/floorplan_check_bad.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected.txt
	@echo "floorplan check refused $(FLOORPLAN_BAD) as expected"
