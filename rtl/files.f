rtl/common/floe_esc_pkg.sv
rtl/mii/mii_port.sv
rtl/ring/port_ring.sv
rtl/pmem/pmem.sv
rtl/sm/sm_bank.sv
rtl/epu/fmmu_bank.sv
rtl/epu/epu.sv
rtl/regs/esc_regs.sv
rtl/top/floe_esc_top.sv
