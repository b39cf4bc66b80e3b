# Final views of the routed block: DEF, netlist, abstract, constraints, parasitics and timing

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
read_stage $build/route/$top.odb
set final $build/final
file mkdir $final

write_def $final/$top.def
write_db $final/$top.odb
write_verilog $final/$top.v
write_verilog -include_pwr_gnd $final/${top}_power.v
write_abstract_lef -bloat_occupied_layers $final/$top.lef
write_sdc -no_timestamp $final/$top.sdc

# extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$top.spef
foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $final/$top.spef
}
tee -file $final/timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $final/timing.rpt {report_tns -max -digits 3}
tee -append -file $final/timing.rpt {report_worst_slack -min -digits 3}
tee -append -file $final/timing.rpt {report_tns -min -digits 3}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 >> $final/timing.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $final/hold.rpt
report_clock_skew > $final/skew.rpt

# insertion delay and skew of each tree, one corner at a time
foreach timing_corner $timing_corners {
    report_clock_latency -corner $timing_corner -digits 1 > $final/clock_latency_$timing_corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical.rpt
report_cell_usage > $final/cells.rpt
report_design_area

# Figures for the flow's own gate, one "name value" per line, read by gate.py
check_setup -verbose > $final/check_setup.rpt
set block [ord::get_db_block]
set die [$block getDieArea]
source $build/floorplan/floorplan.tcl
set dbu [$block getDbUnitsPerMicron]
lassign $fp_notch notch_x notch_y
set fp_notch_x [expr {round($notch_x * $dbu)}]
set fp_notch_y [expr {round($notch_y * $dbu)}]
set gate [open $final/gate.rpt w]

# macros: placed and fixed, inside the die, clear of the notch and of each other
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                      && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set in_notch [expr {[$box xMax] > $fp_notch_x && [$box yMax] > $fp_notch_y}]
    if {![$inst isFixed] || !$inside || $in_notch} {
        lappend illegal [$inst getName]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal [$inst getName]
        }
    }
}
puts $gate "illegal_macros [llength [lsort -unique $illegal]] [lindex $illegal 0]"

# supplies: every grid connected, every cell's supply pins on a net
set open_grids {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $final/$net.grid.rpt}]} {
        lappend open_grids $net
    }
}
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
puts $gate "unconnected_supply_nets [llength $open_grids] $open_grids"
puts $gate "unconnected_supply_pins $open_pins"

# signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts $gate "unrouted_nets [llength $unrouted] [lindex $unrouted 0]"
close $gate
