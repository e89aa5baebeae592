# The tree builder must reconnect the clock gates' inputs, which dont_touch forbids. Nothing after
# this point removes a gate.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    unset_dont_touch [$inst getName]
  }
}
