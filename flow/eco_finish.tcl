# ECO 2, last session: the database from the spliced DEF, extracted timing at
# both corners, and the figures that the frozen base must keep

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl
read_def $reports/spliced.def
apply_settings
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
read_start

read_extracted end
read_sdc $::env(SDC)
tee -file $reports/routed_timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/routed_timing.rpt {report_worst_slack -min -digits 3}
report_port_hold $reports/port_hold_end.rpt

# paths through the reused spares, at each corner
set spare_pins [get_pins -of_objects [get_cells spare_*] -filter "direction == output"]
set file [open $reports/spare_paths.rpt w]
foreach timing_corner $timing_corners {
    foreach delay {max min} {
        puts $file "== $timing_corner $delay"
        foreach path [find_timing_paths -corner $timing_corner -path_delay $delay -through $spare_pins \
                          -group_path_count 30 -sort_by_slack] {
            puts $file [format "%9.2f ps  %s -> %s" [get_property $path slack] \
                            [get_full_name [get_property $path startpoint]] \
                            [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $file

# the change against the base: cells must all stay as they were
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr counts moved
    }
}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
set changed_nets 0
foreach net [$block getNets] {
    if {[signal_net $net] && ![unchanged_net $net]} {
        incr changed_nets
    }
}
set touched [llength [split [string trim [read [set file [open $reports/touched_nets.txt]]]] \n]]
close $file
set movable [llength [split [string trim [read [set file [open $reports/movable_nets.txt]]]] \n]]
close $file
set file [open $reports/eco.rpt w]
dict for {kind count} $counts {
    puts $file "cells_$kind $count"
}
puts $file "nets_routed $touched"
puts $file "nets_with_other_pins $changed_nets"
puts $file "nets_moved_by_the_router $movable"
close $file
dict for {kind count} $counts {
    if {$count != 0} {
        error "eco: $count cells $kind, where a metal-only change allows none"
    }
}

write_stage $eco_dir/route
