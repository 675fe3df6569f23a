source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $::env(FLOW_REPORTS)
set output [file rootname $::env(FLOW_OUTPUT)]

# PARASITICS
# As in the ECO stage, extracted as sign-off does.
proc extract {def spef} {
    set script {
        if {[catch {
            source $::env(KIT_TCL)
            read_lef $kit_tech_lef
            foreach lef [concat $kit_cell_lefs $kit_macro_lef] { read_lef $lef }
            read_def <def>
            set rc [open $kit_rc]
            set vias 0
            foreach line [split [read $rc] \n] {
                if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
                    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
                    incr vias
                }
            }
            close $rc
            if {!$vias} { error "$kit_rc gives no via resistance" }
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $kit_rcx_rules
            write_spef <spef>
        } message]} { puts $message; exit 1 }
    }
    exec -ignorestderr openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit \
        << [string map [list <def> $def <spef> $spef] $script] >@ stdout 2>@ stderr
}

# Port budgets count from the register nearest the mean clock arrival, which
# sign-off picks on the extracted wires. The constraints are read again once
# the timer has them, or port paths move by up to 3 ps.
proc annotate {spef} {
    foreach corner $::corners { read_spef -corner [string tolower $corner] $spef }
    uplevel #0 [list read_sdc $::env(FLOW_SDC)]
    set_propagated_clock [all_clocks]
}

proc violations {} {
    return [list [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc reports {stage} {
    set report_dir $::env(FLOW_REPORTS)
    report_worst_slack -max > $report_dir/${stage}_setup.txt
    report_worst_slack -min > $report_dir/${stage}_hold.txt
    report_tns > $report_dir/${stage}_tns.txt
    report_checks -path_delay max -group_path_count 10 -format summary > $report_dir/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 10 -format summary > $report_dir/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_electrical.txt
}

# ROUTE REPAIR
# Detailed routing can leave a few shorts where the pass-through stages crowd
# a channel. The nets in each short lose their wires and are routed
# again, with every other wire held, until the report is empty.
proc nets_in_violation {report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
    }
    close $file
    return [lsort -unique $nets]
}

file copy -force $report_dir/eco_drc.rpt $report_dir/drc_drc.rpt
set nets [nets_in_violation $report_dir/drc_drc.rpt]
for {set round 1} {[llength $nets] > 0 && $round <= 3} {incr round} {
    puts "drc_repair: round $round, [llength $nets] nets to route again: $nets"
    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/drc_drc.rpt
    set nets [nets_in_violation $report_dir/drc_drc.rpt]
}
puts "drc_repair: [llength $nets] nets in violation"

save_stage
write_def $output.def

# REPORTS
extract $output.def $output.spef
annotate $output.spef
lassign [violations] setup hold slew capacitance
puts "drc_repair: setup $setup ps, hold $hold ps, $slew slew and $capacitance capacitance violations"
reports drc
