# Timing view of the routed block at one corner, in a session of its own so
# that no other corner's delays leak into it

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set ::timing_view 1
read_stage $build/route/$top.odb
read_spef $build/final/$top.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $build/final/${top}_$corner.lib
