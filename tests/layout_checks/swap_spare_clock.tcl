# Doctored copy of a database: the clock pins of one register and one spare flop swapped
#   DOCTOR_IN=in.odb DOCTOR_OUT=out.odb openroad -exit -no_init swap_spare_clock.tcl

read_db $::env(DOCTOR_IN)
set block [ord::get_db_block]

# Spares that a change uses ($SPARES_USED) are registers like any other.
set used_spares [split [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}] ,]
set spare ""
set register ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]] && [$inst getName] ni $used_spares} {
    if {$spare eq ""} { set spare $inst }
  } elseif {$register eq "" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set register $inst
  }
}
if {$spare eq "" || $register eq ""} { error "no spare flop or no clocked register in $::env(DOCTOR_IN)" }

# The holding net is dont_touch, which would refuse the change.
set held [[$spare findITerm CLK] getNet]
set clock [[$register findITerm CLK] getNet]
$held setDoNotTouch 0
$clock setDoNotTouch 0
[$spare findITerm CLK] disconnect
[$register findITerm CLK] disconnect
[$spare findITerm CLK] connect $clock
[$register findITerm CLK] connect $held

puts "[$spare getName]/CLK now on [$clock getName], [$register getName]/CLK on [$held getName]"
write_db $::env(DOCTOR_OUT)
