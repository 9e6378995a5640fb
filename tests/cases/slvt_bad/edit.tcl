# every second LVT or RVT cell swapped for its SLVT twin, in memory only
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name _SL twin_name] || [incr index] % 2} {
    continue
  }
  set twin [$database findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_bad: $swapped cells swapped to SLVT"
