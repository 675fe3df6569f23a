# Worst setup slack under each of the five clock-domain crossing bounds of the
# functional constraints, at SS on a routed layout with its extraction.
# KIT_TCL: the kit's set-up; REPORT_LAYOUT: the layout without suffix (.odb
# and .spef); CHECK_SDC: the functional constraints. One line a bound:
#   crossing LABEL SLACK_PS ENDPOINT
source $::env(KIT_TCL)
set layout $::env(REPORT_LAYOUT)
define_corners ss
foreach library [concat $kit_libs(SS) $kit_macro_lib] { read_liberty $library }
read_db $layout.odb
read_spef $layout.spef
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $kit_rc

set first_stages [get_pins -hierarchical *meta_stage*/D]
set bundle_captures [get_pins -hierarchical u_cfg_sync.bundle_smp*/D]
set snapshot_captures [get_pins -hierarchical u_cfg_sync.status_cfg*/D]
set bounds [list \
    reset_pins        [get_ports {rst_smp_n rst_cfg_n}] $first_stages \
    first_from_cfg    [get_clocks clk_cfg]               $first_stages \
    first_from_smp    [get_clocks clk_smp]               $first_stages \
    bundle_captures   [get_clocks clk_cfg]               $bundle_captures \
    snapshot_captures [get_clocks clk_smp]               $snapshot_captures]
foreach {label from to} $bounds {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "crossing $label none"
        exit 1
    }
    foreach path $paths {
        puts [format "crossing %-18s %8.1f %s" $label [expr {[get_property $path slack]}] \
            [get_full_name [get_property $path endpoint]]]
    }
}
