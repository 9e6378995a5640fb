# Settings that break the floorplan and layer targets
export CORE_UTILIZATION = 60
export MAX_ROUTING_LAYER = M8
export SUPPLY_LAYER = M7
