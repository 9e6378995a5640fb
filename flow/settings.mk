# Flow settings by stage, exported to the stage scripts

# machine
export THREADS ?= 4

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
