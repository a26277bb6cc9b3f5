# Open supply pins

# Disconnect one cell's VDD and the lower table's VSS!
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
[[$block findInst u_table1/u_macro] findITerm VSS!] disconnect
