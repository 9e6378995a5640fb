# Verilog netlist of a layout database, without taps, fill and decaps
read_db $::env(SCAN_DB)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
if {[llength $physical_only] == 0} {
  error "scan_shift: no tap, fill or decap masters in [file tail $::env(SCAN_DB)]"
}

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
