# Placement: global placement, chain stitch, repair, legalization
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 3_pdn
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# synthesis buffers out
# ABC buffers high fan-out nets in chains of BUFx2 that know no placement:
# the core reset reached the event counters through three of them in series,
# with slews of 274 to 343 ps and the worst path at global route (run r07).
# They are taken out here, and the electrical repair below buffers those nets
# again as trees on the placed loads. The list is never empty, since an
# empty one would make the command strip every buffer it finds.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[string match BUFx* [[$inst getMaster] getName]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}
puts "place: [llength $synthesis_buffers] synthesis buffers removed"

# global placement
# Routability mode is off by default. Its own estimate counts the notch's
# obstructions against every net that spans the inside corner: it reported
# a fifth of all tiles overflowed where global routing found none. Timing
# mode rebuffers every net at each reweighting: on the full netlist one
# reweighting took 38 minutes and left the worst slack no better (-831 ps
# against -808 ps without it), so it is off by default too. The repair and
# the global-route estimate below judge the result.
set placement_options [list -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD_SITES) -pad_right $::env(PLACE_PAD_SITES)]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven -keep_resize_below_overflow 0 \
    -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW)
}
if {$::env(PLACE_ROUTABILITY)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# chains, stitched on the placed registers
scan_stitch $report_dir/scan_chains.txt
write_db $::env(FLOW_DIR)/4_global.odb

# port buffers, ties and electrical repair
# buffer_ports leaves out inputs under case analysis (scan_en in this mode),
# so any input still without a buffer of its own gets one by insert_buffer.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell [lindex $hold_buffers 0]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $::env(CLOCK_PORTS)} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 ||
      ([llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq [lindex $hold_buffers 0])} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell [lindex $hold_buffers 0] \
    -buffer_name input_[regsub -all {\W} [$bterm getName] _]
}
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# The functional constraints hold scan_en at 0, so the repair would see no
# slew on its thousands of scan-enable loads and leave them on one buffer.
# The case is lifted for the repair only.
# Nets of more than PLACE_MAX_FANOUT loads are split here as at global
# route, so that the buffer levels the split adds are in this stage's and the
# tree's estimates. In run r12 the bound was applied at global route only,
# and the decoded registers fell up to 381 ps from placement's estimate to
# the extracted routes (the tree's: 316 ps), against written margins of 190
# and 170 ps.
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# clock gates ahead of their registers
# The tree clocks every gate early, at the head of its own branch: 167 to
# 226 ps ahead of the registers' mean at the slow corner in run r13. With
# ideal clocks a gate's enable seemed to have that much more time than it
# had, and two patch queue enables fell 260 ps from this stage's estimate to
# global route's. The gates are therefore seen early from here on, by the
# least of that advance, and every register stays at the clock's edge.
# An entry gate drives its word's flops straight and stands ahead of them
# only by its own delay (see the tree stage), so it keeps a smaller advance.
source [file join [file dirname [info script]] .. scripts layout clock_branches.tcl]
set gate_clock_pins {}
set entry_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ $::env(CLOCK_GATE_MASTERS)"] {
  set pin [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == CLK"]
  if {[is_entry_gate [sta::sta_to_db_inst $cell]]} {
    lappend entry_clock_pins $pin
  } else {
    lappend gate_clock_pins $pin
  }
}
set_clock_latency 0 [all_registers -clock_pins]
if {[llength $gate_clock_pins] > 0} {
  set_clock_latency -$::env(PLACE_GATE_ADVANCE_PS) $gate_clock_pins
}
if {[llength $entry_clock_pins] > 0} {
  set_clock_latency -$::env(PLACE_ENTRY_GATE_ADVANCE_PS) $entry_clock_pins
}
puts "placement: [llength $gate_clock_pins] clock gates seen $::env(PLACE_GATE_ADVANCE_PS) ps early,\
  [llength $entry_clock_pins] entry gates $::env(PLACE_ENTRY_GATE_ADVANCE_PS) ps early"

# legalization, then setup repair at the slow corner with ideal clocks
# The repair sizes, swaps to faster flavours and buffers on the legal
# placement, and the cells it touched are legalized again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
set timing_report $report_dir/place_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing_report
# Earlier stages list every endpoint, so that the routed worst can be
# matched against them in the setup margin table.
write_endpoint_slack $report_dir/place_endpoints.txt $::env(ENDPOINT_COUNT)

# utilization of the L
# Cells, taps and macros are counted over the core polygon, whose area is
# taken from its corners.
proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0.0
  for {set index 0} {$index < $count} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  return [expr {abs($twice) / 2.0 / pow([$::block getDbUnitsPerMicron], 2)}]
}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [polygon_area [$block getCoreAreaPolygon]]
set handle [open $report_dir/place_util.txt w]
puts $handle [format "standard cells    %8d  %10.1f um2" $cells $cell_area]
puts $handle [format "taps                        %10.1f um2" $tap_area]
puts $handle [format "macros                      %10.1f um2" $macro_area]
puts $handle [format "core (L)                    %10.1f um2" $core_area]
puts $handle [format "utilization, cells and macros        %5.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "utilization, cells, taps and macros  %5.1f %%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $handle
puts [exec cat $report_dir/place_util.txt]

# picture
# KLayout redraws the placed DEF as plain layers: cells, macros, pins,
# blockages and the outline. Its script is written next to the DEF.
write_def $::env(FLOW_DIR)/4_place.def
set image_script $::env(FLOW_DIR)/place_image.py
set handle [open $image_script w]
puts $handle {import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
source = pya.Layout()
source.read(deffile, options)
top = source.top_cell()

layout = pya.Layout()
layout.dbu = source.dbu
cell = layout.create_cell("placed")
names = ["blockages", "cells", "macros", "pins", "outline"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
masters = set()
for lef in lefs.split(","):
    masters.update(line.split()[1] for line in open(lef) if line.startswith("MACRO "))

for index in source.layer_indexes():
    info = source.get_info(index)
    if info.layer == 31 and info.datatype == 0:
        target, grow = "outline", 0
    elif info.name == "PLACEMENT_BLK":
        target, grow = "blockages", 0
    elif info.name.endswith(".PIN") and info.name[:2] not in ("M8", "M9"):
        target, grow = "pins", 400
    else:
        continue
    for shape in top.shapes(index).each():
        polygon = shape.polygon if grow == 0 else pya.Polygon(shape.bbox().enlarged(grow, grow))
        cell.shapes(layers[target]).insert(polygon)
for inst in top.each_inst():
    if inst.cell.name in masters:
        target = "macros" if inst.cell.name.startswith("fakeram") else "cells"
        cell.shapes(layers[target]).insert(inst.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = {
    "blockages": (0xb0b0b0, 0xe0e0e0, 5),
    "cells": (0x2a5caa, 0x5b8bd9, 0),
    "macros": (0x8a4b08, 0xf2a541, 0),
    "pins": (0xc00000, 0xff2020, 0),
    "outline": (0x000000, 0xffffff, 1),
}
for number, name in enumerate(names, 1):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    frame, fill, dither = styles[name]
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
view.save_image(image, 1200, int(1200 * box.height() / box.width()) + 40)
}
close $handle
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec klayout -zz -rd deffile=$::env(FLOW_DIR)/4_place.def -rd lefs=[join $lefs ,] \
  -rd image=$report_dir/place.png -r $image_script >@ stdout 2>@ stderr

write_db $::env(FLOW_DIR)/4_place.odb

# congestion estimate
# A global route of the placed design gives the overflow estimate; its
# routes are not kept.
tee -file $report_dir/place_congestion.txt -quiet {
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
}

# The stage fails here, after its reports, on any path left untimed.
check_constraints
