# After global placement: the guide's pins back on their nets, scan
# stitching, then the spare cells
if {[info exists ::drx_guide_cuts]} {
  set block [ord::get_db_block]
  foreach cut $::drx_guide_cuts {
    lassign $cut inst_name pin net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "post_gp: $inst_name/$pin or its net $net_name is gone"
    }
    [$inst findITerm $pin] connect $net
  }
  puts "post_gp: [llength $::drx_guide_cuts] pins of the placement guide connected again"
  unset ::drx_guide_cuts
}

source [file join [file dirname [info script]] scan.tcl]
# spare cells, off the chains and the trees
source [file join [file dirname [info script]] spares.tcl]
