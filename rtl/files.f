rtl/sic_pkg.sv
rtl/sic_clock_gate.sv
rtl/sic_sync.sv
rtl/sic_reset_sync.sv
rtl/sram_256x64.sv
rtl/sic_sine_table.sv
rtl/sic_delay_line.sv
rtl/sic_farrow.sv
rtl/sic_nco.sv
rtl/sic_rotator.sv
rtl/sic_fir_tap.sv
rtl/sic_fir.sv
rtl/sic_error.sv
rtl/sic_dll.sv
rtl/sic_fll.sv
rtl/sic_regs.sv
rtl/sic_cfg_sync.sv
rtl/sic_pass.sv
rtl/sic.sv
