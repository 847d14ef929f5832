# Verilog netlist of a rosarno_drx database for the netlist simulations
# openroad -exit write_netlist.tcl with ODB and NETLIST set in the environment
read_db $::env(ODB)
set block [ord::get_db_block]

# physical-only cells
# Fill, decap, tap and antenna-diode cells have no function and are left out.
# Clock-tree and hold buffers stay, because they are part of the logic.
set physical {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts $name
  if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]
      || [regexp {fill|decap|tap|antenna} $name]} {
    lappend physical $name
  }
}
set physical [lsort -unique $physical]
set removed 0
foreach name $physical {
  incr removed [dict get $counts $name]
}
puts "write_netlist: [llength [$block getInsts]] instances, leaving out $removed physical cells ([join $physical {, }])"

write_verilog -remove_cells $physical $::env(NETLIST)
