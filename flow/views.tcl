source $::env(KIT_TCL)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

# One corner a session, so that no view can take another corner's delays,
# which would hide hold misses at the top.
foreach library [concat $kit_libs($corner) $kit_macro_lib] { read_liberty $library }
read_db $::env(VIEW_DB)

# The constraints come without set_driving_cell, so that its cell can never
# enter the view's arcs.
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The ECO stage's extraction, which is sign-off's. The kit has one set of
# extraction rules, so every corner gets the same file.
read_spef $::env(VIEW_SPEF)
file copy -force $::env(VIEW_SPEF) $out/sic_$corner.spef

# VIEWS
write_timing_model -library_name sic_[string tolower $corner] $out/sic_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/sic.lef
}
