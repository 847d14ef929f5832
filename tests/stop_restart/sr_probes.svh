// Released resets of each domain in the RTL, taken from the flops that drive
// them. A netlist run includes a file that probes.py writes from the netlist.
`define RELEASED_RX   (&dut.u_rx_rstpipe.stage3_q)
`define RELEASED_PIXA dut.u_rst_pixa.stage2_q
`define RELEASED_PIXB dut.u_rst_pixb.stage2_q
`define RELEASED_APB  dut.u_rst_apb.stage2_q
