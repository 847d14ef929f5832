# Constraints of one mode of rosarno_drx as written after the tree
set views $::env(HANDOFF_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The flow's corners, so that each port budget takes the same reference
# register as in the flow's final constraints.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $views/rosarno_drx_$corner.spef
}

set ::clock_tree_built 1
set ::env(TEST_INPUTS_FREE) 0
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
