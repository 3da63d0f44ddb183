set core_captures [get_cells {
  *u_config_req_sync.stage1* *u_clear_req_sync.stage1* *u_status_ack_sync.stage1*
  *u_core_regs.u_config.q* *u_core_regs.clear_mask_core*
}]
set apb_captures [get_cells {
  *u_config_ack_sync.stage1* *u_status_req_sync.stage1* *u_apb_regs.u_status.q*
}]

# The configuration and clear words and their toggles come from pclk flops.
# A word is held until its toggle has been synchronized, so a capture flop
# only needs its wire within one core period, whatever the latencies.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to $core_captures
# The clocks are asynchronous, so hold means nothing on these captures.
set_false_path -hold -from [get_clocks pclk] -to $core_captures

# The status word and its toggle come from clk flops, held the same way.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $apb_captures
# The clocks are asynchronous, so hold means nothing on these captures.
set_false_path -hold -from [get_clocks clk] -to $apb_captures

# The resets are asynchronous at the pins and reach only the first stages of
# their synchronizers, which get one core period of wire.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
