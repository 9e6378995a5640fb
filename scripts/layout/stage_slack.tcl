# Endpoint slack of a stage's database again, on the flow's present wire figures
source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {CHECK_DB CHECK_STAGE CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "stage slack: $name is not set"
  }
}
if {![file exists $::env(CHECK_DB)]} {
  error "stage slack: no database $::env(CHECK_DB)"
}
set stage $::env(CHECK_STAGE)
if {$stage ni {place cts grt}} {
  error "stage slack: $stage is not place, cts or grt"
}

proc edit_figures {} {
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
  }
}

# Placement times ideal clocks, the later stages the built tree.
set ::clock_tree_built [expr {$stage ne "place"}]
read_db $::env(CHECK_DB)

# The port budgets count from a register picked by its clock arrival when
# the constraints are read. The tree stage read them on the tree's
# estimated wires and global route on none, so the same is done here.
if {$stage eq "cts"} {
  read_wire_rc
  edit_figures
  estimate_parasitics -placement
}
read_constraints
edit_figures

# parasitics as the stage estimated them
# Global route's estimate reads the routes back from the guides in the database.
if {$stage eq "grt"} {
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
write_endpoint_slack $::env(CHECK_OUT) $::env(ENDPOINT_COUNT)
