rtl/common/floe_esc_pkg.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/io_in_reg.sv
rtl/common/io_out_reg.sv
rtl/mii/mii_clock_monitor.sv
rtl/mii/mii_rx.sv
rtl/mii/mii_tx.sv
rtl/mii/mii_port.sv
rtl/ring/port_ring.sv
rtl/pmem/pmem_block.sv
rtl/pmem/pmem.sv
rtl/sm/sm_unit.sv
rtl/sm/sm_bank.sv
rtl/pb/pb_mux.sv
rtl/epu/fmmu_bank.sv
rtl/epu/epu.sv
rtl/regs/esc_regs_watchdog.sv
rtl/regs/esc_regs_leds.sv
rtl/regs/eeprom_master.sv
rtl/regs/mdio_master.sv
rtl/regs/esc_regs.sv
rtl/dc/dc_rx_stamp.sv
rtl/dc/dc_loop.sv
rtl/dc/dc_sync.sv
rtl/dc/dc_latch.sv
rtl/dc/dc_unit.sv
rtl/io/io_channel.sv
rtl/io/io_engine.sv
rtl/cpu/cpu_muldiv.sv
rtl/cpu/cpu_core.sv
rtl/cpu/cpu_ram.sv
rtl/cpu/cpu_bridge.sv
rtl/cpu/cpu_bridge_core.sv
rtl/cpu/cpu_subsystem.sv
rtl/top/clock_reset.sv
rtl/top/floe_esc_top.sv
