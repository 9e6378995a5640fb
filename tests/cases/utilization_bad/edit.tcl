# the placed design without its ten macros, in memory only
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
