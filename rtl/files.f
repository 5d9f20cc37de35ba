rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x256.sv
rtl/sram_256x32.sv
rtl/config_sync.sv
rtl/status_sync.sv
rtl/apb_regs.sv
rtl/point_input_port.sv
rtl/result_output_port.sv
rtl/engine_control.sv
rtl/wadmal_pse.sv
