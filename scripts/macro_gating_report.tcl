source $::env(KIT_TCL)
set layout $::env(REPORT_LAYOUT)
set corner $::env(REPORT_CORNER)

# One corner a session, so that every pin property is that corner's.
define_corners [string tolower $corner]
foreach library [concat $kit_libs($corner) $kit_macro_lib] { read_liberty $library }
read_db $layout.odb
read_spef $layout.spef
set clock_tree_built 1
# The functional constraints of the build, the released ones unless the
# caller names others (the 1.15 GHz grade).
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    read_sdc $::env(CHECK_SDC)
} else {
    read_sdc constraints/func.sdc
}
set_propagated_clock [all_clocks]
source $kit_rc

proc slack {pins property} {
    set worst Inf
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF" && $value < $worst} { set worst $value }
    }
    return $worst
}

proc cell {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# MACROS
# For each bank: the cell that drives the macro clock, the clock's arrival,
# the clock gate's enable checks where there is a gate, the worst hold of the
# macro's inputs and the worst setup through its read data.
set out [open $::env(REPORT_OUT) w]
puts $out "layout $layout, corner $corner, extracted parasitics"
puts $out [format "%-5s %-20s %9s %9s %9s %9s %9s %9s" bank driver clk_max clk_min ena_setup ena_hold in_hold rd_setup]
set short_hold 0
set input_pins 0
set worst [dict create clk_max -Inf clk_min Inf ena_setup Inf ena_hold Inf in_hold Inf rd_setup Inf]
for {set bank 0} {$bank < 32} {incr bank} {
    set prefix "u_delay_line.g_bank\\\[$bank\\\].u_sram"
    set clock_pin [get_pins $prefix.u_macro/clk]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set gate [get_cells -quiet $prefix.u_macro_gate.u_icg]
    set clk_max [get_property $clock_pin arrival_max_rise]
    set clk_min [get_property $clock_pin arrival_min_rise]
    set ena_setup -
    set ena_hold -
    if {[llength $gate]} {
        set enable [get_pins $prefix.u_macro_gate.u_icg/ENA]
        set ena_setup [format %.1f [get_property $enable slack_max]]
        set ena_hold [format %.1f [get_property $enable slack_min]]
        dict set worst ena_setup [expr {min([dict get $worst ena_setup], $ena_setup)}]
        dict set worst ena_hold [expr {min([dict get $worst ena_hold], $ena_hold)}]
    }
    set inputs [get_pins -quiet [list $prefix.u_macro/ce_in $prefix.u_macro/we_in $prefix.u_macro/addr_in* $prefix.u_macro/wd_in*]]
    foreach pin $inputs {
        set value [get_property $pin slack_min]
        if {$value eq "" || $value eq "INF"} continue
        incr input_pins
        if {$value < 42} { incr short_hold }
    }
    set in_hold [slack $inputs slack_min]
    set rd_setup [slack [get_pins $prefix.u_macro/rd_out*] slack_max]
    dict set worst clk_max [expr {max([dict get $worst clk_max], $clk_max)}]
    dict set worst clk_min [expr {min([dict get $worst clk_min], $clk_min)}]
    dict set worst in_hold [expr {min([dict get $worst in_hold], $in_hold)}]
    dict set worst rd_setup [expr {min([dict get $worst rd_setup], $rd_setup)}]
    puts $out [format "%-5s %-20s %9.1f %9.1f %9s %9s %9.1f %9.1f" $bank [cell $driver] $clk_max $clk_min \
        $ena_setup $ena_hold $in_hold $rd_setup]
}
puts $out [format "%-5s %-20s %9.1f %9.1f %9s %9s %9.1f %9.1f" worst "" [dict get $worst clk_max] \
    [dict get $worst clk_min] [dict get $worst ena_setup] [dict get $worst ena_hold] \
    [dict get $worst in_hold] [dict get $worst rd_setup]]
puts $out "macro input pins with hold slack under 42 ps: $short_hold of $input_pins"
puts $out "worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"

# MACRO CLOCK PINS
set slews {}
foreach pin [get_pins -hierarchical *u_macro/clk] {
    lappend slews [get_property $pin slew_max]
}
puts $out "macro clock pin slew, worst of 32: [format %.1f [tcl::mathfunc::max {*}$slews]] ps"
close $out
