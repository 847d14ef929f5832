# rosarno_drx scan shift mode: every clock port at 25 MHz
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
# The tester drives the five clock ports from one shift clock, in phase, so
# the clocks share period and waveform and are timed together. The chains'
# lockup latches then get setup and hold with each tree's own insertion.
set clock_ports {clk_rx clk_pix_a clk_pix_b pclk clk_ref}
foreach clock $clock_ports {
  create_clock -name $clock -period 40.0 -waveform {0.0 20.0} [get_ports $clock]
}
set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# test inputs
# Shift mode: resets come from rst_n and the clock gates are transparent.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# board side of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

source /opt/signoff/sdc.tcl

# scan ports at the tester's timing
# The tester changes scan_in 15 to 25 ns after the rising edge of the shift
# clock and strobes scan_out 33 to 37 ns after it, counted from the clock's
# mean arrival at the CLK_RX registers like the other port budgets. All five
# clock ports see that edge together, so clk_rx stands for it.
set scan_clock [at_mean_arrival clk_rx]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 15.0 $scan_inputs
set_input_delay {*}$scan_clock -max 25.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 3.0 $scan_outputs
set_output_delay {*}$scan_clock -max 7.0 $scan_outputs

# other data ports
# These have no budget in this mode. The tester drives and strobes them once
# a shift cycle, so each is bounded by 16 ns from its pin.
set data_inputs [get_ports {phy_rx_data[*] phy_rx_valid apb_addr[*] apb_sel apb_enable
  apb_write apb_wdata[*]}]
set data_outputs [get_ports {phy_tx_data[*] phy_tx_valid pa_* pb_* apb_rdata[*]
  apb_ready apb_slverr}]
set_max_delay 16.0 -ignore_clock_latency -from $data_inputs
# tester inputs, no hold check
set_false_path -hold -from $data_inputs
# tester outputs, bounded as the inputs
set_max_delay 16.0 -ignore_clock_latency -to $data_outputs
# tester outputs, no hold check
set_false_path -hold -to $data_outputs

# asynchronous inputs
# rst_n drives every internal reset in this mode and stays high while the
# chains shift, so half a shift cycle bounds its tree.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# asynchronous reset, no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn joins rst_n at the apb reset, with the same bound.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# asynchronous reset, no hold check
set_false_path -hold -from [get_ports presetn]

# phy_lock is synchronized in the ref domain, so one CLK_REF cycle bounds it.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports phy_lock]
# asynchronous level, no hold check
set_false_path -hold -from [get_ports phy_lock]

# irq is a level that the reader synchronizes, bounded at half a cycle.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports irq]
# asynchronous output, no hold check
set_false_path -hold -to [get_ports irq]

# functional crossings
# Every flop takes SCD while scan_en is 1, but the kit's setup and hold arcs
# on D have no condition on SCE, so the timer still sees the functional
# crossings at D. Their setup holds easily in the shift cycle. Their hold is
# removed, because D is never sampled in this mode and the trees of two
# domains are not balanced against each other. Only D pins are named, so the
# lockup latches and the SCD pins behind them keep both checks.
foreach to $clock_ports {
  set functional_inputs [get_pins -of_objects [all_registers -clock [get_clocks $to] -edge_triggered] \
    -filter "lib_pin_name == D"]
  set launching [get_clocks [lsearch -all -inline -not -exact $clock_ports $to]]
  # D is not sampled in shift, no hold check
  set_false_path -hold -from $launching -to $functional_inputs
}
