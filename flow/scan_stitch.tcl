# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stitch_start [clock milliseconds]

# Lane n takes chains 2n and 2n+1, one per half of its flops by location.
set core_chain 8
set ring_chain 9
set ring_prefixes {u_ring. u_ring_reset.}
set chain_file $::env(BUILD)/place/scan_chains.txt

proc stitch_error {message} {
    error "scan_stitch: $message"
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Drivers of a net, as instance terminals and input ports
proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $bterm
        }
    }
    return $drivers
}

# A buffer or inverter: one signal input, one output, no state
proc repeater_kind {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        return ""
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    if {$inputs != 1 || $outputs != 1} {
        return ""
    }
    set name [$master getName]
    if {[regexp {^(BUF|HB)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    return ""
}

# scan flops
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        set name [$inst getName]
        dict set scan_flops $name $inst
        if {[pin_net $inst QN] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_qn_[dict size $scan_flops]"]
            [$inst findITerm QN] connect $net
        }
    }
}
puts "scan_stitch: [dict size $scan_flops] scan flops"

# Clock domains, traced through repeaters and clock gates
set domain [dict create]
set gate_of [dict create]
set gates [dict create]
foreach clock {clk ring_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        stitch_error "clock port $clock has no net"
    }
    set pending [list [list [$port getNet] ""]]
    set seen [dict create]
    for {set next 0} {$next < [llength $pending]} {incr next} {
        lassign [lindex $pending $next] net gate
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $scan_flops $name]} {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    stitch_error "clock $clock reaches data pin $name/$pin"
                }
                if {[dict exists $domain $name]} {
                    stitch_error "$name is clocked from both [dict get $domain $name] and $clock"
                }
                dict set domain $name $clock
                dict set gate_of $name $gate
            } elseif {[$master getType] eq "BLOCK"} {
                continue
            } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                dict set gates $name $clock
                foreach out [output_nets $inst] {
                    lappend pending [list $out [concat $gate [list $name]]]
                }
            } elseif {[repeater_kind $inst] ne ""} {
                foreach out [output_nets $inst] {
                    lappend pending [list $out $gate]
                }
            } else {
                stitch_error "clock $clock reaches $name/$pin"
            }
        }
    }
}
dict for {name inst} $scan_flops {
    if {![dict exists $domain $name]} {
        stitch_error "$name is reached by no clock"
    }
}

# Lane chains shift only if every clock gate in front of a scan flop opens
# with scan_en, so each such gate's test enable is traced back to the port.
# The SRAM clock gates drive macros alone and keep their test enable tied off.
set gates_of_flops [dict create]
dict for {name chain} $gate_of {
    foreach gate $chain {
        dict set gates_of_flops $gate 1
    }
}
dict for {gate clock} $gates {
    set inst [$block findInst $gate]
    if {![dict exists $gates_of_flops $gate]} {
        foreach out [output_nets $inst] {
            foreach iterm [$out getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
                    stitch_error "clock gate $gate drives [[$iterm getInst] getName] but no scan flop"
                }
            }
        }
        continue
    }
    set net [pin_net $inst SE]
    set inversions 0
    while 1 {
        if {$net eq "NULL"} {
            stitch_error "clock gate $gate has no test enable"
        }
        set drivers [net_drivers $net]
        if {[llength $drivers] != 1} {
            stitch_error "test enable of $gate has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        if {[string match "*dbBTerm*" $driver]} {
            break
        }
        set kind [repeater_kind [$driver getInst]]
        if {$kind eq ""} {
            stitch_error "test enable of $gate comes from [[$driver getInst] getName], not from scan_en"
        }
        if {$kind eq "inverter"} {
            incr inversions
        }
        set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    }
    if {[$driver getName] ne "scan_en" || $inversions % 2} {
        stitch_error "test enable of $gate is not scan_en"
    }
}

# domains against names
set lane_count 0
while {[$block findInst "gen_lane\\\[$lane_count\\\].u_clock_gate.u_icg"] ne "NULL"} {
    incr lane_count
}
if {2 * $lane_count > $core_chain} {
    stitch_error "$lane_count lanes need more chains than the scan ports give"
}
set groups [dict create]
dict for {name inst} $scan_flops {
    set clock [dict get $domain $name]
    set ring_name 0
    foreach prefix $ring_prefixes {
        if {[string match "$prefix*" $name]} {
            set ring_name 1
        }
    }
    if {$ring_name != ($clock eq "ring_clk")} {
        stitch_error "$name is clocked by $clock, which its name contradicts"
    }
    if {$clock eq "ring_clk"} {
        dict lappend groups ring $name
    } elseif {[regexp {^gen_lane\\\[(\d+)\\\]\.u_lane\.} $name -> lane]} {
        set chain [dict get $gate_of $name]
        if {[lindex $chain 0] ne "gen_lane\\\[$lane\\\].u_clock_gate.u_icg"} {
            stitch_error "$name of lane $lane is clocked through '$chain'"
        }
        dict lappend groups lane$lane $name
    } else {
        dict lappend groups core $name
    }
}

# Synchronizers
# A flop that captures from the other clock and whose output reaches one flop
# and nothing else is taken as a first stage. Both stages go into the chain as
# one unit, so that the first stage never ends a chain or feeds another flop.
proc fanout_sinks {nets {limit 0}} {
    set sinks {}
    set seen [dict create]
    set visited 0
    for {set next 0} {$next < [llength $nets]} {incr next} {
        set net [lindex $nets $next]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] ne "CORE"} {
                lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
            } else {
                if {[incr visited] > $limit && $limit > 0} {
                    return {}
                }
                lappend nets {*}[output_nets $inst]
            }
        }
    }
    return $sinks
}

set outputs_of [dict create clk {} ring_clk {}]
dict for {name inst} $scan_flops {
    dict lappend outputs_of [dict get $domain $name] [pin_net $inst QN]
}
set crossings {}
dict for {clock nets} $outputs_of {
    foreach sink [fanout_sinks $nets] {
        lassign $sink name pin
        if {$pin eq "D" && [dict exists $domain $name] && [dict get $domain $name] ne $clock} {
            lappend crossings $name
        }
    }
}
set second_of [dict create]
set first_of [dict create]
foreach first [lsort -unique $crossings] {
    set sinks [fanout_sinks [list [pin_net [dict get $scan_flops $first] QN]] 64]
    set data_sinks {}
    foreach sink $sinks {
        if {[lindex $sink 1] ni {SI SE}} {
            lappend data_sinks $sink
        }
    }
    if {[llength $data_sinks] != 1} {
        continue
    }
    lassign [lindex $data_sinks 0] second pin
    if {$pin ne "D" || ![dict exists $scan_flops $second] || [dict get $domain $second] ne [dict get $domain $first]} {
        continue
    }
    dict set second_of $first $second
    dict set first_of $second $first
}
dict for {name inst} $scan_flops {
    if {![regexp {^(.*_sync\.)meta} $name -> instance]} {
        continue
    }
    if {![dict exists $second_of $name] || [string first $instance [dict get $second_of $name]] != 0} {
        stitch_error "synchronizer $instance was not found by its crossing"
    }
}
puts "scan_stitch: [llength [lsort -unique $crossings]] flops capture from the other clock,\
    [dict size $second_of] of them first stages of a pair"

# Units: a lone flop, or a first stage with its second, at the first flop's location
proc make_units {names} {
    global scan_flops second_of first_of
    set units {}
    foreach name $names {
        if {[dict exists $first_of $name]} {
            continue
        }
        lassign [[dict get $scan_flops $name] getLocation] x y
        set members [list $name]
        if {[dict exists $second_of $name]} {
            lappend members [dict get $second_of $name]
        }
        lappend units [list $x $y $members]
    }
    return $units
}

proc unit_size {units} {
    set size 0
    foreach unit $units {
        incr size [llength [lindex $unit 2]]
    }
    return $size
}

# Cut a group in two halves of flops across its longer side
proc split_halves {units} {
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set units [lsort -integer -index $axis $units]
    set half [expr {[unit_size $units] / 2}]
    set count 0
    set index 0
    foreach unit $units {
        if {$count >= $half} {
            break
        }
        incr count [llength [lindex $unit 2]]
        incr index
    }
    return [list [lrange $units 0 $index-1] [lrange $units $index end]]
}

# Serpentine walk in strips along the longer side, starting at the strip and
# end nearest the chain's input pin. The strip pitch sqrt(3 A / n) balances
# the runs along the strips against the zigzag within them.
proc serpentine {units start_x start_y} {
    global dbu
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, $dbu)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, $dbu)}]
    set pitch [expr {max(sqrt(3.0 * $width * $height / [llength $units]), 2.0 * $dbu)}]
    if {$width >= $height} {
        set along 0
        set across 1
        set low $y_low
        set near_start [expr {abs($start_y - $y_low) <= abs($start_y - $y_low - $height)}]
        set forward_start [expr {abs($start_x - $x_low) <= abs($start_x - $x_low - $width)}]
    } else {
        set along 1
        set across 0
        set low $x_low
        set near_start [expr {abs($start_x - $x_low) <= abs($start_x - $x_low - $width)}]
        set forward_start [expr {abs($start_y - $y_low) <= abs($start_y - $y_low - $height)}]
    }
    set strips [dict create]
    foreach unit $units {
        set strip [expr {int(([lindex $unit $across] - $low) / $pitch)}]
        dict lappend strips $strip $unit
    }
    set order [lsort -integer [dict keys $strips]]
    if {!$near_start} {
        set order [lreverse $order]
    }
    set walk {}
    set forward $forward_start
    foreach strip $order {
        set sorted [lsort -integer -index $along [dict get $strips $strip]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        foreach unit $sorted {
            lappend walk {*}[lindex $unit 2]
        }
        set forward [expr {!$forward}]
    }
    return $walk
}

# A serpentine for the flops behind each clock gate in turn, each starting
# where the last one ended, so that a shift path rarely joins two gated
# branches of the tree, whose skew would cost hold buffers
proc gated_walk {units start_x start_y} {
    global gate_of scan_flops
    set parts [dict create]
    foreach unit $units {
        dict lappend parts [lindex [dict get $gate_of [lindex $unit 2 0]] end] $unit
    }
    set walk {}
    set x $start_x
    set y $start_y
    foreach gate [lsort [dict keys $parts]] {
        set part [serpentine [dict get $parts $gate] $x $y]
        lappend walk {*}$part
        lassign [[dict get $scan_flops [lindex $part end]] getLocation] x y
    }
    return $walk
}

proc port_location {name} {
    global block
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains
set chains [dict create]
set chain_clock [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $groups lane$lane]} {
        stitch_error "lane $lane has no scan flops"
    }
    set halves [split_halves [make_units [dict get $groups lane$lane]]]
    foreach k [list [expr {2 * $lane}] [expr {2 * $lane + 1}]] units $halves {
        dict set chains $k [gated_walk $units {*}[port_location "scan_in\[$k\]"]]
        dict set chain_clock $k clk
    }
}
foreach {k group clock} [list $core_chain core clk $ring_chain ring ring_clk] {
    if {![dict exists $groups $group]} {
        stitch_error "no scan flops for chain $k"
    }
    dict set chains $k [gated_walk [make_units [dict get $groups $group]] {*}[port_location "scan_in\[$k\]"]]
    dict set chain_clock $k $clock
}

# Stitch
# A chain output reuses the port's buffer where it has one of its own.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set removed_ties 0
dict for {k names} $chains {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $in_port connect $previous
    }
    foreach name $names {
        set si [[dict get $scan_flops $name] findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [pin_net [dict get $scan_flops $name] QN]
    }

    set out_port [$block findBTerm "scan_out\[$k\]"]
    set port_net [$out_port getNet]
    set drivers [net_drivers $port_net]
    if {[llength $drivers] != 1} {
        stitch_error "scan_out\[$k\] has [llength $drivers] drivers"
    }
    set driver_inst [[lindex $drivers 0] getInst]
    if {[repeater_kind $driver_inst] eq "buffer" && [llength [$port_net getITerms]] == 1} {
        set input [lindex [signal_inputs $driver_inst] 0]
        set old_net [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        set old_net $port_net
        $out_port disconnect
        set port_net [odb::dbNet_create $block "scan_out_$k"]
        $out_port connect $port_net
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$k"]
        $buffer setLocation {*}[[dict get $scan_flops [lindex $names end]] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
    }

    # tie cells left without loads
    set tie_drivers [net_drivers $old_net]
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == [llength $tie_drivers]} {
        foreach tie $tie_drivers {
            if {[string match "*dbITerm*" $tie] && [[[$tie getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
                odb::dbInst_destroy [$tie getInst]
                incr removed_ties
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
}
global_connect

# Checks, read back from the database
set failures {}
set member [dict create]
dict for {k names} $chains {
    set expected [[$block findBTerm "scan_in\[$k\]"] getNet]
    set index 0
    foreach name $names {
        set inst [dict get $scan_flops $name]
        if {[dict exists $member $name]} {
            lappend failures "$name is in chains [dict get $member $name] and $k"
        }
        dict set member $name $k
        set net [pin_net $inst SI]
        if {$net eq "NULL" || $net ne $expected} {
            lappend failures "chain $k flop $index ($name): SI is not on its predecessor"
        } elseif {[llength [net_drivers $net]] != 1} {
            lappend failures "chain $k flop $index ($name): SI net has [llength [net_drivers $net]] drivers"
        }
        if {$net eq [pin_net $inst QN]} {
            lappend failures "$name has SI on its own QN"
        }
        if {[dict get $domain $name] ne [dict get $chain_clock $k]} {
            lappend failures "chain $k on [dict get $chain_clock $k] holds $name of [dict get $domain $name]"
        }
        if {[dict exists $second_of $name]} {
            if {$index == [llength $names] - 1 || [lindex $names $index+1] ne [dict get $second_of $name]} {
                lappend failures "synchronizer stage $name is not followed by its second stage"
            }
            set sinks [fanout_sinks [list [pin_net $inst QN]] 64]
            set second [dict get $second_of $name]
            if {[lsort $sinks] ne [lsort [list [list $second D] [list $second SI]]]} {
                lappend failures "synchronizer stage $name feeds more than its second stage"
            }
        }
        set expected [pin_net $inst QN]
        incr index
    }
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set drivers [net_drivers $port_net]
    set last_net $port_net
    while {[llength $drivers] == 1 && [string match "*dbITerm*" [lindex $drivers 0]]
           && [repeater_kind [[lindex $drivers 0] getInst]] eq "buffer"} {
        set inst [[lindex $drivers 0] getInst]
        set last_net [[lindex [signal_inputs $inst] 0] getNet]
        set drivers [net_drivers $last_net]
    }
    if {$last_net ne $expected} {
        lappend failures "scan_out\[$k\] is not driven by the last flop of chain $k"
    }
}
dict for {name inst} $scan_flops {
    if {![dict exists $member $name]} {
        lappend failures "$name is in no chain"
    }
}

# balance: halves of one group within a unit, lanes within a tenth
set lengths [dict map {k names} $chains {llength $names}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set first [dict get $lengths [expr {2 * $lane}]]
    set second [dict get $lengths [expr {2 * $lane + 1}]]
    if {abs($first - $second) > 2} {
        lappend failures "lane $lane chains are $first and $second flops long"
    }
}
set lane_lengths {}
for {set k 0} {$k < 2 * $lane_count} {incr k} {
    lappend lane_lengths [dict get $lengths $k]
}
set shortest [tcl::mathfunc::min {*}$lane_lengths]
set longest [tcl::mathfunc::max {*}$lane_lengths]
if {$longest > 1.1 * $shortest} {
    lappend failures "lane chains range from $shortest to $longest flops"
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "scan_stitch: $failure"
    }
    stitch_error "[llength $failures] faults in the stitched chains"
}

# Chain list
# An SDFH flop shifts through QN, so a chain of odd length inverts.
set file [open $chain_file w]
puts $file "# chain length inverted clock wire_um"
dict for {k names} $chains {
    set wire 0
    lassign [port_location "scan_in\[$k\]"] x y
    foreach name $names {
        lassign [[dict get $scan_flops $name] getLocation] next_x next_y
        set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
    }
    set length [llength $names]
    set line [format "chain %d %d %d %s %.0f" $k $length [expr {$length % 2}] [dict get $chain_clock $k] \
        [expr {double($wire) / $dbu}]]
    puts $file $line
    puts "scan_stitch: $line"
}
dict for {k names} $chains {
    set index 0
    foreach name $names {
        puts $file "flop $k $index $name"
        incr index
    }
}
close $file
puts "scan_stitch: $removed_ties tie cells removed, [expr {([clock milliseconds] - $stitch_start) / 1000.0}] s"
