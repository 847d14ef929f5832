# Doctored copy of a database: a chain of delay cells in front of one SRAM clock pin
#   DOCTOR_IN=in.odb DOCTOR_OUT=out.odb openroad -exit -no_init delay_sram_clock.tcl

set stages 6
set cell sg13g2_dlygate4sd3_1

read_db $::env(DOCTOR_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster $cell]
if {$master eq "NULL"} { error "no master $cell" }

set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
if {$macro eq ""} { error "no macro in $::env(DOCTOR_IN)" }
set pin [$macro findITerm A_CLK]
set net [$pin getNet]
if {$net eq "NULL"} { error "[$macro getName]/A_CLK is not connected" }

# chain from the clock net to the pin
$pin disconnect
set box [$macro getBBox]
set driver_net $net
for {set stage 0} {$stage < $stages} {incr stage} {
  set gate [odb::dbInst_create $block $master doctored_clock_delay_$stage]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block doctored_clock_delay_net_$stage]
  [$gate findITerm X] connect $driver_net
}
$pin connect $driver_net

puts "[$macro getName]/A_CLK now behind $stages x $cell"
write_db $::env(DOCTOR_OUT)
