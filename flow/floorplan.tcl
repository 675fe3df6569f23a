source flow/setup.tcl

# CELL AREA
# The synthesized cell area, with every flop counted at the size of its scan
# twin, which replaces it before placement; it is reported against the frozen
# outline below.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The outline is frozen with the RTL (specification, section Floorplan and
# clocking, Outline): it was derived once from the frozen netlist's area at 62%
# utilization and is not derived again, so a later netlist cannot move it. Three
# rows of macros stand flush with the south and north core edges, with two
# horizontal channels between them. Heights are multiples of 2.16 um, the least
# common step of the 0.27 um rows and the 0.048 um M4 tracks, and the width a
# multiple of 0.432 um, so that rows and tracks start on the core edges.
set grid 2.16
set margin $grid
set core_width [expr {791 * 0.432}]
set core_height [expr {73 * $grid}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_tracks

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
save_stage
