source $::env(KIT_TCL)
set corner $::env(REPORT_CORNER)

# Each candidate driver feeds one macro clock pin through the wire of the
# longest macro clock net of release 1.0 (0.33 fF in its SPEF).
set netlist [file tempfile netlist_name .v]
puts $netlist "module drivers (clk, enable, test_enable);
  input clk;
  input enable;
  input test_enable;
  wire clock_icgx1;
  wire clock_icgx4;
  wire clock_bufx4;
  ICGx1_ASAP7_75t_R gate_icgx1 (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(clock_icgx1));
  ICGx4_ASAP7_75t_R gate_icgx4 (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(clock_icgx4));
  BUFx4_ASAP7_75t_R buffer_bufx4 (.A(clk), .Y(clock_bufx4));
  fakeram_256x64 macro_icgx1 (.clk(clock_icgx1));
  fakeram_256x64 macro_icgx4 (.clk(clock_icgx4));
  fakeram_256x64 macro_bufx4 (.clk(clock_bufx4));
endmodule"
close $netlist

define_corners [string tolower $corner]
foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lef] { read_lef $lef }
foreach library [concat $kit_libs($corner) $kit_macro_lib] { read_liberty $library }
read_verilog $netlist_name
link_design drivers
file delete $netlist_name

set_cmd_units -time ps -capacitance fF
create_clock -name virtual -period 909
set_input_delay 0 -clock virtual [get_ports {clk enable test_enable}]
set_load 0.33 [get_nets {clock_icgx1 clock_icgx4 clock_bufx4}]

# DRIVERS
# The input slew is swept over the range of the macro clock buffers' inputs.
set out [open $::env(REPORT_OUT) w]
puts $out "corner $corner, one macro clk pin and 0.33 fF of wire, ps"
puts $out [format "%-6s %-6s %9s %9s %9s" input driver slew rise fall]
foreach slew {15 30 45 60} {
    set_input_transition $slew [get_ports clk]
    foreach {driver label} {icgx1 ICGx1 icgx4 ICGx4 bufx4 BUFx4} {
        set pin [get_pins macro_$driver/clk]
        puts $out [format "%-6s %-6s %9.1f %9.1f %9.1f" $slew $label \
            [get_property $pin slew_max] [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    }
}
close $out
