# ECO routing, last session: the database from the spliced DEF, repair on
# extracted wires with the released block held, fillers, and the ECO's figures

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

# The held wires can leave the router a few violations where it had too few
# tracks. With every wire ordinary again, it settles them here, moving only
# the wires around them; the global routes serve as its guides.
global_route -allow_congestion -congestion_report_file $reports/congestion_final.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1

read_extracted routed
read_sdc $::env(SDC)
tee -file $reports/routed_timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/routed_timing.rpt {report_worst_slack -min -digits 3}

# Repair on extracted wires, with the hold aim of the release. Released nets
# that the ECO left unchanged, and released cells off its nets, are held.
hold_released 1
stage_hook post_detailed_route
free_released
count_moved "routed repair"

# Held nets can stay past a slew or load limit where new wires now couple to
# them. Those few are buffered here, with released cells still held, and
# routed with every wire ordinary.
read_extracted limits
hold_released 1 0
repair_design
free_released
legalize_new
global_route -allow_congestion -congestion_report_file $reports/congestion_limits.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# the change in figures
set counts [dict create added 0 removed 0 resized 0 moved 0]
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER)} [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr counts moved
        lappend moved $name
    }
}
set removed_all {}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
        lappend removed_all $name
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
set file [open $reports/eco.rpt w]
dict for {kind count} $counts {
    puts $file "cells_$kind $count"
}
puts $file "nets_routed $touched"
puts $file "nets_with_other_pins $changed_nets"
close $file
set file [open $reports/removed.txt w]
puts $file [join [lsort $removed_all] \n]
close $file
set file [open $reports/moved.txt w]
puts $file [join [lsort $moved] \n]
close $file

read_extracted end
report_port_hold $reports/port_hold_end.rpt
write_stage $eco_dir/route
