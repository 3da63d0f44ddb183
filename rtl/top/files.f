rtl/pipit_pkg.sv
rtl/common/pipit_icg.sv
rtl/common/pipit_sync.sv
rtl/common/pipit_reset_sync.sv
rtl/top/pipit_gated_bank.sv
rtl/top/pipit_resets.sv
rtl/top/pipit_read_port.sv
rtl/top/pipit_dispatcher.sv
rtl/top/pipit_distribution.sv
rtl/top/pipit_finish_queue.sv
rtl/top/pipit_collector.sv
rtl/top/pipit_core_regs.sv
rtl/top/pipit_apb_regs.sv
rtl/top/pipit_top.sv
