# Verilog netlist of a rosarno_drx database for the scan shift simulation
# openroad -exit write_netlist.tcl with ODB and NETLIST set in the environment
read_db $::env(ODB)

# physical-only cells
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {fill|decap|tap|antenna} $master]} {
    lappend physical $master
  }
}
puts "write_netlist: leaving out [llength $physical] physical cells: $physical"
write_verilog -remove_cells $physical $::env(NETLIST)
