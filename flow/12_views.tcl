# Routed views

source flow/load.tcl
read_db $build/11_finish.odb

# Leave the input drivers out of the constraints, since a model would count
# them into every arc, and time the routed wires of this corner alone. The
# functional mode's model has no mode in its name; a run that names the
# shift mode models scan shift at the test clock.
set timing_views 1
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_constraints [set sdc_$mode]
read_spef $build/final_$corner.spef

file mkdir $build/final
set library [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name $top $build/final/$library.lib
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $build/final/$top.lef
}
