# Routing: global route with repair on its wires, detailed route, then fillers

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
read_stage $build/cts/$top.odb
set reports $build/route
file mkdir $reports

# global route, then repair on its parasitics
stage_hook pre_global_route
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
tee -file $reports/global_timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/global_timing.rpt {report_worst_slack -min -digits 3}

# Setup repair keeps 15 ps in hand on the global routes, because the return
# of SLVT cells and detailed routing each take a few picoseconds of it. Hold
# is left to the repair on extracted wires after detailed routing: of the
# hold buffers that repair on these estimates added, most were not needed
# once the wires were extracted (run 018).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15
return_slvt $slvt_target $slvt_keep
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
tee -append -file $reports/global_timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/global_timing.rpt {report_worst_slack -min -digits 3}

# detailed route
detailed_route -output_drc $reports/drc.rpt -verbose 1

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints can find only once the clock nets have wires. Read
# before them, the constraints took another register, and the flow's worst
# hold read +8.2 ps where the sign-off's read +1.1 ps (run 021). So the
# repair on extracted wires starts, as the sign-off does, from parasitics
# first.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$top.spef
foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $reports/$top.spef
}
read_sdc $::env(SDC)
stage_hook post_detailed_route

# Fillers carry only the rails. Decap cells are left out because their
# shapes, added after routing, can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_stage $build/route
