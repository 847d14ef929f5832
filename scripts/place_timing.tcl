# Placed timing of rosarno_drx at both corners with the sign-off constraints
#   openroad -exit scripts/place_timing.tcl   (ODB and REPORT in the environment)
set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $srams {
  read_liberty -corner slow $sram/${cell}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${cell}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
source $project/constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
proc out {text} {
  upvar report report
  puts $report $text
  puts $text
}

# slack by clock
out [format "%-10s %-6s %9s %11s %10s %9s" clock corner wns_ns tns_ns failing hold_ns]
foreach clock {clk_rx clk_pix_a clk_pix_b pclk clk_ref} {
  foreach corner {slow fast} {
    set ends [find_timing_paths -path_group $clock -corner $corner -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
    set wns 1e6
    set tns 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      set wns [expr {min($wns, $slack)}]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    set hold [find_timing_paths -path_group $clock -corner $corner -path_delay min]
    set hold_slack [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 1e6}]
    out [format "%-10s %-6s %9.3f %11.3f %10d %9.3f" $clock $corner $wns $tns $failing $hold_slack]
  }
}
close $report

# worst paths by clock at the slow corner
foreach clock {clk_rx clk_pix_a clk_pix_b pclk clk_ref} {
  puts "\n==== $clock"
  report_checks -path_group $clock -corner slow -path_delay max -group_path_count 5 \
    -endpoint_path_count 1 -format end
  report_checks -path_group $clock -corner slow -path_delay max -fields {fanout cap slew} -digits 3
}
puts "\n==== other groups"
report_checks -corner slow -path_delay max -group_path_count 3 -format end
