# Timing view of the routed block at one corner, in a session of its own so
# that no other corner's delays leak into it.
#
# The model writer's setup and hold values are not always the block's own
# timing of the same path: at zero slew, lane 1's bs_in_valid setup came out
# 8.4 ps below it at SS (release 1.3's layout), on a path through four full
# adders. So the session also times every input port against each clock at
# the model's nominal point (zero slew outside, clocks propagated, derates of
# the constraints, no uncertainty), and flow/model_calibrate.py raises each
# setup or hold table that lies below that timing.

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set ::timing_view 1
read_stage $build/route/$top.odb
read_spef $build/final/$top.spef
set final $build/final
write_timing_model -library_name ${top}_$corner -cell_name $top $final/${top}_${corner}_model.lib

# The block's own timing at each input port: "port clock check edge value",
# with "none" where no path of that kind reaches a register of the clock.
# Measured as the hand-off check times the block: no uncertainty, and no
# path exception that starts at a port (the flow's bound on scan_en).
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
unset_path_exceptions -from [all_inputs -no_clocks]
set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set_input_transition 0 [all_inputs]
set file [open $final/${top}_${corner}_ports.tsv w]
puts $file "# port clock check edge value_ps (the block's own timing at zero slew, flow/views.tcl)"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set period [get_property [get_clocks $clock] period]
    # replaces the delays against the other clock
    set_input_delay 0 -clock $clock [all_inputs -no_clocks]
    foreach name $inputs {
        set port [get_ports $name]
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set path [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
                if {![llength $path]} {
                    set value none
                } elseif {$check eq "setup"} {
                    set value [format %.4f [expr {$period - [get_property $path slack]}]]
                } else {
                    set value [format %.4f [expr {-[get_property $path slack]}]]
                }
                puts $file "$name $clock $check $edge $value"
            }
        }
    }
}
close $file
