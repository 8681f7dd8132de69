tb/sim/ecp5_io_regs.sv
tb/sim/ecp5_pll.sv
tb/sim/ecp5_io_buffers.sv
