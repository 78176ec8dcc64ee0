# Clock gate cells

# The wrapper instantiates the smallest RVT gate, whose output is slow and
# whose enable setup is long at the slow corner. Every gate becomes the
# twice stronger LVT gate before the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
  }
}
