# OpenRCX's segments of one routed block, net by net and layer by layer,
# for the layer RC generator, which pools several routed runs
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] layer_rc_measure.tcl]

foreach name {LAYER_RC_SOURCE_DB LAYER_RC_RUN LAYER_RC_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layer rc dump: $name is not set"
  }
}
set source_db $::env(LAYER_RC_SOURCE_DB)
if {![file exists $source_db]} {
  error "layer rc dump: no database $source_db"
}
set digest [lindex [exec md5sum $source_db] 0]
read_db $source_db
extract_routed_block

# A line a net: kind, name, {layer {um ohm fF} ...}, {cut {vias ohm} ...}
set out $::env(LAYER_RC_DUMP)
file mkdir [file dirname $out]
set handle [open $out.new w]
puts $handle [list run $::env(LAYER_RC_RUN) [file normalize $source_db] $digest]
foreach kind {signal clock} {
  lassign [routed_nets $kind] total nets
  if {[llength $nets] == 0} {
    close $handle
    file delete $out.new
    error "layer rc dump: $source_db has no routed $kind net"
  }
  foreach net $nets {
    puts $handle [list $kind {*}$net]
  }
  puts "layer rc dump: [llength $nets] routed $kind nets, [format %.0f [::tcl::mathop::+ 0.0 {*}[dict values $total]]] um of wire"
}
puts $handle [list end]
close $handle
file rename -force $out.new $out
puts "layer rc dump: wrote $out for run $::env(LAYER_RC_RUN) ($source_db, md5 $digest)"
