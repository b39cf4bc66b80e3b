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
read_sdc $::env(SDC)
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

# Insertion delay at every clock sink, registers and SRAMs apart. With both
# corners loaded an arrival is the later of the two, which is the SS one.
set file [open $final/clock_tree.rpt w]
foreach clock {clk ring_clk} {
    set arrivals [dict create registers {} srams {}]
    # spare flops have their clock pin tied and no clock
    foreach pin [get_pins -hierarchical */CLK] {
        set pin_clocks [get_property $pin clocks]
        if {$pin_clocks eq ""} {
            continue
        }
        if {[get_property $pin is_register_clock] && [lsearch [get_property $pin_clocks name] $clock] >= 0} {
            dict lappend arrivals registers [get_property $pin arrival_max_rise]
        }
    }
    foreach pin [get_pins -hierarchical */clk] {
        if {[lsearch [get_property [get_property $pin clocks] name] $clock] >= 0} {
            dict lappend arrivals srams [get_property $pin arrival_max_rise]
        }
    }
    dict for {kind values} $arrivals {
        if {[llength $values] == 0} {
            continue
        }
        set values [lsort -real $values]
        puts $file [format "%s %s sinks %d insertion_ps %.1f %.1f skew_ps %.1f" $clock $kind [llength $values] \
                        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical.rpt

# hold buffers, counted by where their chain ends and where it starts
proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

proc hold_chain_end {inst} {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]] > 0} {
        return "output port"
    }
    set end "logic"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            return [hold_chain_end $load]
        }
        if {[[$load getMaster] isBlock]} {
            return "SRAM [regsub {_in.*|\[.*} [[$iterm getMTerm] getName] {}] pin"
        }
        if {[[$load getMaster] isSequential]} {
            set end "register"
        }
    }
    return $end
}

proc hold_chain_start {inst} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
        return "input port"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
        return [hold_chain_start [$driver getInst]]
    }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
        return "SRAM output"
    }
    return "logic or register"
}

set hold_ends [dict create]
set hold_starts [dict create]
set hold_total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_buffer $inst]} {
        dict incr hold_ends [hold_chain_end $inst]
        dict incr hold_starts [hold_chain_start $inst]
        incr hold_total
    }
}
set file [open $final/hold_buffers.rpt w]
puts $file "hold_buffers $hold_total"
dict for {place count} $hold_ends {
    puts $file "ends at $place: $count"
}
dict for {place count} $hold_starts {
    puts $file "starts at $place: $count"
}
close $file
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
