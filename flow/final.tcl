# Final: fill, netlist, DEF, GDS, then extraction and timing at both corners
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_eco_route
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set flow_dir $::env(FLOW_DIR)

# fill
# A gap takes the implant of the cells beside it, so fill comes in every
# flavour in use.
set fill_masters {}
foreach name $fill_cells {
  foreach vt $vt_list {
    lappend fill_masters [regsub {_L$} $name _[dict get {LVT L RVT R SLVT SL} $vt]]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $flow_dir/8_final.odb

# netlist and DEF
set physical_only {}
foreach master [concat $fill_masters $decap_cells [list $tap_cell]] {
  lappend physical_only $master
}
write_verilog -remove_cells $physical_only $flow_dir/8_final.v
write_def $flow_dir/8_final.def

# GDS
# The technology file is written with absolute LEF paths, because KLayout
# reads them relative to the DEF's folder and would otherwise drop the vias
# with a warning only.
set lyt $flow_dir/8_final.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $flow_dir >@ stdout 2>@ stderr
exec klayout -zz -rd design_name=$::env(DESIGN_TOP) \
  -rd in_def=$flow_dir/8_final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$flow_dir/8_final.gds \
  -rd tech_file=$lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# extraction with the kit's rules, one corner for both
# This comes after the DEF and GDS, because OpenRCX encodes the wires
# again: a GDS streamed after it lacked 145,073 of the database's shapes
# (run r08).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/8_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $flow_dir/8_final.spef
}
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure as they are read, so they are read again on the
# extracted wires, as sign-off reads them.
read_constraints

set timing_report $report_dir/final_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $timing_report
write_endpoint_slack $report_dir/route_endpoints.txt 1000

