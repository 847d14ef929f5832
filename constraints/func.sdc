# rosarno_drx functional mode
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
create_clock -name clk_rx    -period 8.333  [get_ports clk_rx]
create_clock -name clk_pix_a -period 10.101 [get_ports clk_pix_a]
create_clock -name clk_pix_b -period 22.222 [get_ports clk_pix_b]
create_clock -name pclk      -period 20.0   [get_ports pclk]
create_clock -name clk_ref   -period 40.0   [get_ports clk_ref]

set_clock_uncertainty -setup 0.25  [get_clocks clk_rx]
set_clock_uncertainty -setup 0.304 [get_clocks clk_pix_a]
set_clock_uncertainty -setup 0.667 [get_clocks clk_pix_b]
set_clock_uncertainty -setup 0.6   [get_clocks pclk]
set_clock_uncertainty -setup 1.2   [get_clocks clk_ref]
set_clock_uncertainty -hold  0.05  [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# test inputs
if {[info exists ::env(TEST_INPUTS_FREE)] && $::env(TEST_INPUTS_FREE)} {
  # The flow leaves test_mode and scan_en free so that it repairs the shift
  # paths too. Both are static, so they only need a bound that keeps their
  # trees within one CLK_RX cycle.
  set_max_delay 8.333 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
  # static test inputs, no hold check
  set_false_path -hold -from [get_ports {test_mode scan_en}]
} else {
  # Test inputs are 0 in functional use.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# board side of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

source /opt/signoff/sdc.tcl

# rx: PHY downlink, valid 0.5 to 3.3 ns after clk_rx at the pin
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid}]
set_input_delay -clock clk_rx -min 0.5 $phy_inputs
set_input_delay -clock clk_rx -max 3.3 $phy_inputs

# rx: PHY uplink, stable 3.3 ns before the next clk_rx edge at the pin
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid}]
set_output_delay -clock clk_rx -min 0.0 $phy_outputs
set_output_delay -clock clk_rx -max 3.3 $phy_outputs

# pixa: panel A, half the pixel period from the mean clock arrival
set pixa_outputs [get_ports {pa_rgb[*] pa_hsync pa_vsync pa_de}]
set pixa_clock [at_mean_arrival clk_pix_a]
set_output_delay {*}$pixa_clock -min 0.0   $pixa_outputs
set_output_delay {*}$pixa_clock -max 5.051 $pixa_outputs

# pixb: panel B, half the pixel period from the mean clock arrival
set pixb_outputs [get_ports {pb_rgb[*] pb_hsync pb_vsync pb_de}]
set pixb_clock [at_mean_arrival clk_pix_b]
set_output_delay {*}$pixb_clock -min 0.0    $pixb_outputs
set_output_delay {*}$pixb_clock -max 11.111 $pixb_outputs

# apb: 45% of the PCLK period in and out, from the mean clock arrival
set apb_inputs  [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set apb_clock [at_mean_arrival pclk]
set_input_delay  {*}$apb_clock -min 0.0 $apb_inputs
set_input_delay  {*}$apb_clock -max 9.0 $apb_inputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs

# test
# The scan ports are timed against the shift clock in shift mode. Here scan_en
# is 0, so no flop takes scan_in and scan_out is not strobed, and one CLK_RX
# cycle bounds their wires.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# SCD is not sampled in this mode, no hold check
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan outputs, bounded as the inputs
set_max_delay 8.333 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out is not strobed in this mode, no hold check
set_false_path -hold -to [get_ports {scan_out[*]}]

# asynchronous inputs
# rst_n asserts every reset synchronizer at once, and its release is
# synchronized in each domain. The bound keeps its tree within one CLK_RX
# cycle, the fastest domain that it reaches.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# asynchronous reset, no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn reaches only the apb reset synchronizer, so one PCLK cycle bounds it.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# asynchronous reset, no hold check
set_false_path -hold -from [get_ports presetn]

# phy_lock is synchronized in the ref domain, so one CLK_REF cycle bounds it.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports phy_lock]
# asynchronous level, no hold check
set_false_path -hold -from [get_ports phy_lock]

# irq is a level that the reader synchronizes. A quarter of the CLK_REF period
# from the ref register keeps it a clean edge for any reader.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
# asynchronous output, no hold check
set_false_path -hold -to [get_ports irq]

# clock-domain crossings
# Every crossing is a two-flop synchronizer, a Gray count or data held while
# a synchronized toggle travels. Bounding each path by the shorter of the two
# periods keeps the bits of a Gray count or a held word within one sampling
# cycle of each other at the receiver, without counting the trees' latency.
set clock_periods {clk_rx 8.333 clk_pix_a 10.101 clk_pix_b 22.222 pclk 20.0 clk_ref 40.0}
dict for {from from_period} $clock_periods {
  dict for {to to_period} $clock_periods {
    if {$from eq $to} continue
    # asynchronous crossing, bounded by the shorter period
    set_max_delay [expr {min($from_period, $to_period)}] -ignore_clock_latency \
      -from [get_clocks $from] -to [get_clocks $to]
    # asynchronous crossing, no hold check
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
