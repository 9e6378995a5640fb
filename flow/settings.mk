# Flow settings by stage, exported to the stage scripts

# machine
export THREADS ?= 4

# threads by layout stage
# A stage repeats exactly only at the same thread count, so each is pinned
# at the count that built the released layout. THREADS given on make's
# command line overrides them all.
THREADS_2_floorplan ?= 6
THREADS_3_pdn ?= 6
THREADS_4_place ?= 6
THREADS_5_cts ?= 6
THREADS_6_grt ?= 4
THREADS_7_route ?= 12
THREADS_7_eco ?= 8
THREADS_7_eco_apply ?= 8
THREADS_7_eco_route ?= 8
THREADS_8_final ?= 8
stage_threads = $(if $(filter command line,$(origin THREADS)),$(THREADS),$(or $(THREADS_$(1)),$(THREADS)))

# kit and technology set-up
# The first flavour gives the flops, ties, taps and clock tree. The
# specification allows at most 35% SLVT cells.
export FLOW_HOME ?= /opt/orfs/flow
export VT_LIST ?= LVT RVT SLVT
export SLVT_CAP_PCT ?= 35

# corners: slow for setup, fast for hold, typical for power
export CORNERS ?= slow fast typical

# synthesis
# ABC sees neither the port budgets nor any wire, so it aims well below the
# 1250 ps period to leave room for the layout. Against a target of 1050, this
# one cost 1% more area and 4 points more SLVT, and left no register-to-register
# path under 200 ps of slack at synthesis.
export SYNTH_VT ?= LVT RVT SLVT
export SYNTH_DELAY_PS ?= 800
export SYNTH_DRIVER ?= BUFx2_ASAP7_75t_R
export SYNTH_LOAD_FF ?= 4

# floorplan
export CORE_UTILIZATION ?= 53
export MACRO_HALO_UM ?= 2

# power grid
export SUPPLY_LAYER ?= M9

# placement and routing
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
export MIN_CLOCK_LAYER ?= M4
