# Power grid: rails, strap mesh up to the M9 supply pins, SRAM grids
source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard-cell grid
# Rails on M1 and M2 follow the rows, M5 and M6 form the local mesh, and M7 to
# M9 carry the supply down from the block pins on the top layer.
define_pdn_grid -name core -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.16 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays put V6 cuts 34 nm apart and V8 cuts too close for
# the rule deck (V6 needs 45 nm), so both connections get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH_M6_M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)

# SRAM grids
# The fakerams bring VDD and VSS as horizontal M4 bars across the whole
# macro. M5 straps over each macro pick them up, and M6 ties those to the M7
# straps of the core grid above.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram_256x128} \
  -orient {R0 MY} -halo [list $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH_M6_M7)

pdngen

# every supply pin on its net, and both nets whole
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "pdn: $unconnected supply pins unconnected"
}
file mkdir $::env(REPORT_DIR)
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/pdn_$net.rpt
}

# straps stay out of the notch
set die [$block getDieArea]
set notch_x [expr {[$die xMin] + [$die dx] / 2}]
set notch_y [expr {[$die yMin] + [$die dy] / 2}]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        error "pdn: [$net getName] has a shape in the notch at [$box xMin] [$box yMin]"
      }
    }
  }
}

write_db $::env(FLOW_DIR)/3_pdn.odb
