# Clock tree: register tree first, then the SRAM clock gates ahead of it, then repair at both corners

set timing_corners {SS FF}
source [file dirname [info script]]/common.tcl
read_stage $build/place/$top.odb
set reports $build/cts
file mkdir $reports
set block [ord::get_db_block]

# Each macro is clocked through its own clock gate in the SRAM wrapper. The
# tree builder would balance those gates with the registers, which clocks
# every macro after the registers that feed it. The gates are left off while
# the register tree is built.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend macro_gates [list $inst $gate [$gate_clock getNet]]
    $gate_clock disconnect
}

# Clock wires are estimated on M5, where the tree is mostly routed.
set_wire_rc -clock -layer M5
stage_hook pre_cts
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Leaf nets of the register tree below a net
proc tree_leaves {net} {
    set leaves {}
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]]} {
            set output_net [[[$iterm getInst] findITerm Y] getNet]
            if {$output_net ne "NULL"} {
                lappend leaves {*}[tree_leaves $output_net]
            }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set drives_registers 1
        }
    }
    if {$drives_registers} {
        lappend leaves $net
    }
    return $leaves
}

# The buffered nets from a leaf up to the root, leaf first, ending with the
# output of a clock gate where the branch starts at one
proc tree_branch {leaf} {
    set branch {}
    set net $leaf
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            lappend branch $net
            break
        }
        if {![string match BUF* $master]} {
            break
        }
        lappend branch $net
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $branch
}

proc pin_arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# clock arrivals (SS) at the registers behind a clock gate
proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend pins {*}[register_clock_pins [[$inst findITerm Y] getNet]]
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
            lappend pins [$iterm getName]
        }
    }
    return $pins
}

proc gate_register_arrivals {gate} {
    set arrivals {}
    foreach pin [register_clock_pins [[$gate findITerm GCLK] getNet]] {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    return [lsort -real $arrivals]
}

proc median {values} {
    return [lindex $values [expr {[llength $values] / 2}]]
}

# A chain of buffers between a net and all of its loads, placed at x y, long
# enough that the median clock arrival of the registers below, as the given
# command measures it, reaches the aim. Returns the chain's nets, top first.
proc insert_chain {net x y aim_ps measure} {
    global block clock_buffer chained
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set nets [list $net]
    set upper $net
    while 1 {
        set buffer [odb::dbInst_create $block $clock_buffer clkbuf_chain_$chained]
        set lower [odb::dbNet_create $block clknet_chain_$chained]
        $lower setSigType CLOCK
        incr chained
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $lower
        }
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $lower
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend nets $lower
        estimate_parasitics -placement
        set now [median [{*}$measure]]
        if {$now >= $aim_ps || [llength $nets] > 12} {
            return $nets
        }
        set upper $lower
    }
}

# The macro clocks must run ahead of the registers, and the tree builder
# gives them no room: the top of the tree already clocks the lane gates. So
# a chain below the root buffer delays every register by core_delay_ps, and
# the lane gates and macro gates hang above it. Each lane gate then gets a
# chain of its own below it that takes its registers to the arrival that the
# tree builder gave them plus core_delay_ps. Common to both ends of every
# register path, the chains leave register timing as it was.
set core_delay_ps 90.0
set clock_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set lane_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set chained 0
estimate_parasitics -placement

set root_buffer [lindex [[[$block findBTerm clk] getNet] getITerms] 0]
set root_buffer [$root_buffer getInst]
if {![string match BUF* [[$root_buffer getMaster] getName]]} {
    error "cts: clk does not reach a root buffer first"
}
set root_net [[$root_buffer findITerm Y] getNet]
set lane_gates {}
set lane_medians {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    # Only the gates in front of SRAM gates move, and those are the lane
    # gates. Register gates stay where the tree builder put them.
    set gate_net [[$inst findITerm GCLK] getNet]
    set drives_macros 0
    foreach entry $macro_gates {
        if {[lindex $entry 2] eq $gate_net} {
            set drives_macros 1
        }
    }
    if {$drives_macros} {
        lappend lane_gates $inst
        lappend lane_medians [median [gate_register_arrivals $inst]]
    }
}
proc core_arrivals {} {
    global root_net
    set arrivals {}
    foreach pin [register_clock_pins $root_net] {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    return [lsort -real $arrivals]
}
set core_before [median [core_arrivals]]
lassign [$root_buffer getLocation] root_x root_y
set core_chain [insert_chain $root_net $root_x $root_y [expr {$core_before + $core_delay_ps}] core_arrivals]
set core_after [median [core_arrivals]]
set core_shift [expr {$core_after - $core_before}]
puts [format "cts: %d buffers below the root, core register median %.1f ps, was %.1f ps" \
          [expr {[llength $core_chain] - 1}] $core_after $core_before]

# Repeaters every repeater_um along the way from the root buffer to a pin,
# so that the wire's delay, which no corner changes, stays small beside the
# buffers' delay, as it is in the core chain.
set repeater_um 60.0
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc repeat_to {iterm from_x from_y net} {
    global block repeater repeater_um chained
    lassign [$iterm getAvgXY] found to_x to_y
    set dbu [$block getDbUnitsPerMicron]
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    set count [expr {int($length / $repeater_um)}]
    set upper $net
    for {set k 1} {$k <= $count} {incr k} {
        set fraction [expr {double($k) / ($count + 1)}]
        set buffer [odb::dbInst_create $block $repeater clkbuf_repeat_$chained]
        set lower [odb::dbNet_create $block clknet_repeat_$chained]
        $lower setSigType CLOCK
        incr chained
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $lower
        $buffer setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
            [expr {int($from_y + $fraction * ($to_y - $from_y))}]
        $buffer setPlacementStatus PLACED
        set upper $lower
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $upper
    return $count
}

foreach inst $lane_gates before $lane_medians {
    set gate_clock [$inst findITerm CLK]
    set repeats [repeat_to $gate_clock $root_x $root_y $root_net]
    $inst swapMaster $lane_gate_master
    lassign [$inst getLocation] gate_x gate_y
    set chain [insert_chain [[$inst findITerm GCLK] getNet] $gate_x $gate_y [expr {$before + $core_shift}] \
                   [list gate_register_arrivals $inst]]
    puts [format "cts: %s above the core chain through %d repeaters, %d buffers below it, register median %.1f ps, was %.1f ps" \
              [$inst getName] $repeats [expr {[llength $chain] - 1}] [median [gate_register_arrivals $inst]] $before]
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    return [get_property [get_pins [$driver getName]] arrival_max_rise]
}

# Each macro's gate hangs from the branch of the register leaf nearest to it,
# through a buffer of its own, at the level that clocks the macro
# its aim ahead of the earliest register that feeds it (SS). The lead
# covers the macro's 50 ps input hold at FF; its window is derived in the
# specification. The buffer stands beside the branch net's driver, so the long
# wire to the gate loads the buffer rather than the branch. The gate drives
# the macro's clock pin alone and is sized for its edge.
# The lead is estimated at SS as the window is measured: the feeding
# register's clock early, that is its late arrival scaled by the ratio of the
# two derates, and the macro's late. The frame-context macros' feeding
# registers spread wider than a lane's, so at the same estimate their
# earliest register leads less at FF, and their aim is higher.
set early_ratio [expr {0.95 / 1.05}]
set lane_macro_aim {85.0 65.0 105.0}
set frame_macro_aim {100.0 88.0 112.0}
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

proc hang_gate {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    lassign [[$net getFirstOutput] getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
}

set hung {}
set direct {}
foreach entry $macro_gates {
    lassign $entry inst gate net
    set name [$inst getName]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf of [$net getName] for $name"
    }

    # the earliest register that feeds the macro's pins
    set feed {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
                       -startpoints_only -flat] {
        if {[get_property $start is_register_clock] && ![string equal [get_full_name [get_cells -of_objects $start]] \
                                                         [get_full_name [get_cells $name]]]} {
            lappend feed [get_property $start arrival_max_rise]
        }
    }
    if {[llength $feed] == 0} {
        error "cts: no register feeds $name"
    }

    $gate swapMaster $macro_gate_master
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    set index [llength $hung]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    [$gate findITerm CLK] connect $macro_net
    set branch [tree_branch $best]
    set level [expr {min(2, [llength $branch] - 1)}]
    hang_gate $buffer [lindex $branch $level]
    set net_driver [$net getFirstOutput]
    if {$net_driver ne "NULL" && [string match ICG* [[[$net_driver getInst] getMaster] getName]]} {
        set aim $lane_macro_aim
    } else {
        set aim $frame_macro_aim
    }
    set feed_ps [expr {$early_ratio * [tcl::mathfunc::min {*}$feed]}]
    lappend hung [list $name $buffer $branch $level $feed_ps $aim $level 1e9]
}

# Each round takes the delay from a gate's branch net to its macro as it
# stands, and moves the gate to the branch net whose arrival then gives the
# lead nearest to the aim, or one level on where that is the net it hangs
# from, until every lead lies in its window. Each gate ends on the level that
# came nearest to its aim.
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set outside 0
    set updated {}
    foreach entry $hung {
        lassign $entry name buffer branch level feed_ps aim best_level best_error
        lassign $aim aim_ps low_ps high_ps
        set clock_ps [get_property [get_pins $name/clk] arrival_max_rise]
        set lead [expr {$feed_ps - $clock_ps}]
        if {abs($lead - $aim_ps) < $best_error} {
            set best_error [expr {abs($lead - $aim_ps)}]
            set best_level $level
        }
        if {$lead < $low_ps || $lead > $high_ps} {
            incr outside
            set offset [expr {$clock_ps - [net_arrival [lindex $branch $level]]}]
            set choice $level
            set error_ps 1e9
            for {set k 0} {$k < [llength $branch]} {incr k} {
                set guess [expr {$feed_ps - [net_arrival [lindex $branch $k]] - $offset - $aim_ps}]
                if {abs($guess) < $error_ps} {
                    set error_ps [expr {abs($guess)}]
                    set choice $k
                }
            }
            if {$choice == $level} {
                set choice [expr {$lead < $low_ps ? $level + 1 : $level - 1}]
            }
            if {$choice >= 0 && $choice < [llength $branch]} {
                set level $choice
                hang_gate $buffer [lindex $branch $level]
                incr moved
            }
        }
        lappend updated [list $name $buffer $branch $level $feed_ps $aim $best_level $best_error]
    }
    set hung $updated
    puts "cts: round $round, $outside macro clocks outside their window, $moved moved"
    if {$moved == 0} {
        break
    }
}
estimate_parasitics -placement
set updated {}
foreach entry $hung {
    lassign $entry name buffer branch level feed_ps aim best_level best_error
    lassign $aim aim_ps low_ps high_ps
    set lead [expr {$feed_ps - [get_property [get_pins $name/clk] arrival_max_rise]}]
    if {abs($lead - $aim_ps) > $best_error && $best_level != $level} {
        set level $best_level
        hang_gate $buffer [lindex $branch $level]
    }
    lappend updated [list $name $buffer $branch $level $feed_ps $aim $best_level $best_error]
}
set hung $updated
global_connect
detailed_placement
puts "cts: [llength $hung] macro clock gates on buffers of their own off the register tree"

# the lead that each macro got, estimated on placement wires at SS, with the
# feeding register's clock early
estimate_parasitics -placement
set file [open $reports/macro_hang.rpt w]
foreach entry $hung {
    lassign $entry name buffer branch level feed_ps
    set clock_ps [get_property [get_pins $name/clk] arrival_max_rise]
    puts $file [format "%s level %d of %d feed_ps %.1f macro_clock_ps %.1f lead_ps %.1f" \
                    $name $level [llength $branch] $feed_ps $clock_ps [expr {$feed_ps - $clock_ps}]]
}
foreach entry $direct {
    lassign $entry name net_name feed_ps
    set clock_ps [get_property [get_pins $name/clk] arrival_max_rise]
    puts $file [format "%s on %s feed_ps %.1f macro_clock_ps %.1f lead_ps %.1f" \
                    $name $net_name $feed_ps $clock_ps [expr {$feed_ps - $clock_ps}]]
}
close $file

# Timing repair against the built tree. The constraints are read again, so
# that the port delays count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
stage_hook post_cts
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Hold buffers only add delay, so they never need SLVT. Hold is mended here
# only where it fails on the placed wires, and the aim comes after routing.
set_dont_use {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 0
unset_dont_use {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
return_slvt $slvt_target $slvt_keep
detailed_placement
check_placement

# reports at both corners
estimate_parasitics -placement
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
tee -file $reports/timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/timing.rpt {report_tns -max -digits 3}
tee -append -file $reports/timing.rpt {report_worst_slack -min -digits 3}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 >> $reports/timing.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/hold.rpt
report_cell_usage > $reports/cells.rpt

write_stage $build/cts
