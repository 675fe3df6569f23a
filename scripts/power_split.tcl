source $::env(KIT_TCL)
set check $::env(POWER_CHECK)

# The inputs of the sign-off power check: its layout, TT extraction, port
# loads and simulated activity, and its own copy of the macro Liberty.
foreach library [concat $kit_libs(TT) $check/power/macro0.lib] { read_liberty $library }
read_db $check/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $check/parasitics/TT.spef] 1]
read_spef $check/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $check/power/ports.sdc
namespace eval ::so {}
source $check/activity/activity.tcl

proc part {name cell} {
    if {[string match fakeram_* $cell]} { return macros }
    if {[string match macro_clock_buffer_* $name]} { return "macro clock buffers" }
    if {[string match clkbuf_leaf_* $name]} { return "clock tree leaves" }
    if {[string match clkbuf_* $name]} { return "clock tree trunk" }
    if {[string match hold* $name]} { return "hold buffers" }
    if {[string match ICG* $cell]} { return "clock gates" }
    return "other logic"
}

proc milliwatts {watts} {
    return [format %9.4f [expr {$watts * 1e3}]]
}

# POWER BY PART
set parts {macros "macro clock buffers" "clock tree leaves" "clock tree trunk" "hold buffers" "clock gates" "other logic"}
foreach key $parts { set sums($key) {0 0.0 0.0 0.0} }
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak
    if {$internal + $switching + $leak == 0.0} continue
    set key [part [string map {\\ {}} [get_full_name $inst]] $cell]
    lassign $sums($key) count internal_sum switching_sum leakage_sum
    set sums($key) [list [incr count] [expr {$internal_sum + $internal}] [expr {$switching_sum + $switching}] \
        [expr {$leakage_sum + $leak}]]
    if {$key ne "macros"} {
        set vt [lindex [split $cell _] end]
        if {![info exists leakage($vt)]} { set leakage($vt) 0.0 }
        set leakage($vt) [expr {$leakage($vt) + $leak}]
    }
}

set out [open $::env(POWER_OUT) w]
puts $out "power check $check, corner TT, mW"
puts $out [format "%-20s %6s %9s %9s %9s %9s" part cells internal switching leakage total]
set total {0.0 0.0 0.0}
set logic {0.0 0.0 0.0}
foreach key $parts {
    lassign $sums($key) count internal switching leak
    puts $out [format "%-20s %6d %s %s %s %s" $key $count [milliwatts $internal] [milliwatts $switching] \
        [milliwatts $leak] [milliwatts [expr {$internal + $switching + $leak}]]]
    set total [lmap x $total y [lrange $sums($key) 1 3] {expr {$x + $y}}]
    if {$key ne "macros"} { set logic [lmap x $logic y [lrange $sums($key) 1 3] {expr {$x + $y}}] }
}
puts $out [format "%-20s %6s %s %s %s %s" "logic cells" "" {*}[lmap x $logic {milliwatts $x}] \
    [milliwatts [expr [join $logic +]]]]
puts $out [format "%-20s %6s %s %s %s %s" "all cells" "" {*}[lmap x $total {milliwatts $x}] \
    [milliwatts [expr [join $total +]]]]
foreach vt [lsort [array names leakage]] {
    puts $out "logic leakage, cells ending _$vt: [milliwatts $leakage($vt)]"
}

# CHIP ENABLE DUTY
# Read from the simulated activity, because the pin property is rounded.
set duties {}
puts $out "\nbank  ce_in duty"
for {set bank 0} {$bank < 32} {incr bank} {
    set duty [lindex $::so::activity(u_delay_line.g_bank\[$bank\].u_sram.u_macro.ce_in) 1]
    lappend duties $duty
    puts $out [format "%-5d %7.4f %%" $bank [expr {$duty * 100}]]
}
set sum [expr [join $duties +]]
puts $out [format "ce_in duty min %.4f %%, max %.4f %%, mean %.4f %%, banks enabled a cycle %.4f" \
    [expr {[tcl::mathfunc::min {*}$duties] * 100}] [expr {[tcl::mathfunc::max {*}$duties] * 100}] \
    [expr {$sum / 32 * 100}] $sum]

# MACRO CLOCK PINS ALONE
# The per-instance figure does not separate the macro's pins, so the other
# inputs are made quiet and the macros are measured again.
foreach pin [get_pins -hierarchical *u_macro/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
    sta::set_power_pin_activity $pin 0 0
}
set clock_internal 0.0
foreach inst [get_cells -hierarchical *u_macro] {
    set clock_internal [expr {$clock_internal + [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]}]
}
puts $out "\nmacro clk pins, internal power [milliwatts $clock_internal] mW"
close $out
