# Terminals of each net with their cells' masters and places, to find the
# nets whose wires the repair invalidates.
proc net_terminals {block} {
    set terminals [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend list [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set terminals [$net getName] [lsort $list]
    }
    return $terminals
}

set before [net_terminals $block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalization, so that the other wires
# stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose terminals changed or moved lose their wires and are routed again.
set after [net_terminals $block]
set rerouted 0
dict for {name terminals} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terminals} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

detailed_route -output_drc $report_dir/eco_drc.rpt
filler_placement $kit_fill_cells
global_connect
check_placement

save_stage
write_def $output.def

# REPORTS
extract $output.def $output.spef
annotate $output.spef
lassign [violations] setup hold slew capacitance
puts "eco: after repair setup $setup ps, hold $hold ps, $slew slew and $capacitance capacitance violations"
reports eco
