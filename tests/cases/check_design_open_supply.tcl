# Leaves the VDD pin of one cell unconnected
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
