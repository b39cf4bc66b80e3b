# First global route: per-layer overflow and congestion of the placed floorplan

source [file dirname [info script]]/common.tcl
read_stage $build/place/$top.odb
set reports $build/grt
file mkdir $reports

# The route is allowed to end with overflow, since its job here is to show
# where the floorplan is short of tracks.
tee -file $reports/global_route.rpt [list global_route -allow_congestion -verbose \
    -congestion_report_file $reports/congestion.rpt]
write_guides $reports/$top.guide

estimate_parasitics -global_routing
tee -file $reports/timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/timing.rpt {report_tns -max -digits 3}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 >> $reports/timing.rpt

write_stage $build/grt
