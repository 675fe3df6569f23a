source flow/setup.tcl

# PARASITICS
# A routed layout brings its extracted SPEF; a placed one is estimated.
if {$::env(CHECK_SPEF) ne ""} {
    foreach corner $corners { read_spef -corner [string tolower $corner] $::env(CHECK_SPEF) }
} else {
    estimate_parasitics -placement
}

# TAP UPDATE PATHS
# The accumulate cycle ends at each tap's coefficient registers.
set weights [get_pins -quiet {u_fir.g_tap*.u_tap.weight_*/D}]
if {[llength $weights] == 0} {
    puts "tap_update_paths: no coefficient register found"
    exit 1
}
report_checks -path_delay max -to $weights -group_path_count 5 -format summary > $::env(CHECK_REPORT)
report_checks -path_delay max -to $weights -fields {slew cap fanout} >> $::env(CHECK_REPORT)
