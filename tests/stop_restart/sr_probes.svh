// Released resets of each domain, taken from the flops that drive them.
// A netlist keeps the flop names, so only the spelling of the hierarchy
// changes. SR_PROBES may name another file for a netlist that spells them
// differently. Every use leaves a space after the name, which ends an escaped
// identifier.
`ifdef NETLIST
  `define RELEASED_RX   (&{dut.\u_rx_rstpipe.stage3_q[7] , dut.\u_rx_rstpipe.stage3_q[6] , \
                           dut.\u_rx_rstpipe.stage3_q[5] , dut.\u_rx_rstpipe.stage3_q[4] , \
                           dut.\u_rx_rstpipe.stage3_q[3] , dut.\u_rx_rstpipe.stage3_q[2] , \
                           dut.\u_rx_rstpipe.stage3_q[1] , dut.\u_rx_rstpipe.stage3_q[0] })
  `define RELEASED_PIXA dut.\u_rst_pixa.stage2_q
  `define RELEASED_PIXB dut.\u_rst_pixb.stage2_q
  `define RELEASED_APB  dut.\u_rst_apb.stage2_q
`else
  `define RELEASED_RX   (&dut.u_rx_rstpipe.stage3_q)
  `define RELEASED_PIXA dut.u_rst_pixa.stage2_q
  `define RELEASED_PIXB dut.u_rst_pixb.stage2_q
  `define RELEASED_APB  dut.u_rst_apb.stage2_q
`endif
