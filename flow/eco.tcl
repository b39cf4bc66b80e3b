# Functional ECO on the released routed block: new cones in, dead logic out,
# then placement of the new cells and routing of the touched nets only

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl
read_db $::env(ECO_START)
apply_settings
set block [ord::get_db_block]

read_extracted start
read_sdc $::env(SDC)
report_port_hold $reports/port_hold_start.rpt
tee -file $reports/timing_start.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/timing_start.rpt {report_worst_slack -min -digits 3}

# the start, for the later sessions and the counts at the end
remove_fillers
record_start $block

# edits from the cone comparison
source $eco_dir/cones/edits.tcl
set new_cells {}
set tie_count 0

proc eco_net {reference} {
    global block new_cells tie_count
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        released_net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: the released net $name is not in the database"
            }
        }
        inst {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin has no net"
            }
        }
        port {
            # Loads of an input port go behind its port buffer.
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        tie {
            incr tie_count
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $name] eco1_tie_$tie_count]
            set net [odb::dbNet_create $block eco1_tie_net_$tie_count]
            [$cell findITerm [expr {[string match TIEHI* $name] ? "H" : "L"}]] connect $net
            lappend new_cells $cell
        }
        default {
            error "eco: unknown reference $reference"
        }
    }
    return $net
}

foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "eco: could not create $name"
    }
    lappend new_cells $inst
}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set inst [$block findInst $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
}

set released_nets {}
foreach entry $eco_endpoints {
    lassign $entry kind name pin reference
    if {$kind ne "inst"} {
        error "eco: an output port's logic changed ($name), which this step does not rewire"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $reference]
    if {$old ne "NULL"} {
        lappend released_nets $old
    }
}

# Dead logic: cells whose outputs drive nothing, swept back from the nets
# that the endpoints left. Registers, macros, clock gates and physical cells stay.
proc dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
            if {[llength [$net getBTerms]] > 0} {
                return 0
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    return 0
                }
            }
        }
    }
    return 1
}

set removed {}
set queue $released_nets
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[catch {$net getName}]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$driver getInst]
    if {![dead $inst]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    lappend queue {*}$inputs
}
puts "eco: [llength $new_cells] cells added, [llength $removed] dead cells removed"
set file [open $reports/edits.rpt w]
puts $file "cone_cells_added [llength $new_cells]"
puts $file "dead_cells_swept [llength $removed]"
close $file

# New cells start at the mean place of the pins they connect to, pass by
# pass from the placed side inward. A few rounds of averaging then pull each
# new cell to the middle of its pins, and the legalizer places them with
# every other cell locked.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc neighbour_mean {inst new_set} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {[dict exists $new_set $neighbour]} {
                if {[dict get $new_set $neighbour] == 0} {
                    continue
                }
                lassign [$neighbour getLocation] x y
            } else {
                lassign [pin_place $other] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] ok x y
            if {$ok} {
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_near {insts} {
    set new_set [dict create]
    foreach inst $insts {
        dict set new_set $inst 0
    }
    set left $insts
    for {set pass 0} {$pass < 100 && [llength $left]} {incr pass} {
        set next {}
        set placed {}
        foreach inst $left {
            set place [neighbour_mean $inst $new_set]
            if {$place eq ""} {
                lappend next $inst
                continue
            }
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            lappend placed $inst
        }
        foreach inst $placed {
            dict set new_set $inst 1
        }
        if {[llength $next] == [llength $left]} {
            break
        }
        set left $next
    }
    if {[llength $left]} {
        error "eco: [llength $left] new cells have no placed neighbour, such as [[lindex $left 0] getName]"
    }
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $insts {
            $inst setLocation {*}[neighbour_mean $inst $new_set]
        }
    }
}

place_near $new_cells

# The placer then spreads the new cells for wire length, with every released
# cell locked in place.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -density 0.75 -skip_io
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
legalize_new
count_moved placement

# Timing from here to routing: each new or changed net on the estimates of
# a whole global route, which counts the detours of a crowded block, and each
# unchanged net on its extracted wires from the start. A whole global route
# leaves the detailed wires as they are, where an incremental session takes
# off the wires of nets around its congestion.
set eco_flow [file dirname [info script]]
proc eco_estimates {label} {
    global block reports timing_corners eco_flow
    global_route -allow_congestion -congestion_report_file $reports/congestion_[string map {" " _} $label].rpt
    estimate_parasitics -global_routing
    set file [open $reports/estimated_nets.txt w]
    foreach net [$block getNets] {
        if {[signal_net $net] && ![unchanged_net $net]} {
            puts $file [$net getName]
        }
    }
    close $file
    puts [exec python3 $eco_flow/eco_spef.py --spef $reports/start.spef --drop $reports/estimated_nets.txt \
              --out $reports/kept.spef]
    foreach timing_corner $timing_corners {
        read_spef -corner $timing_corner $reports/kept.spef
    }
    set file [open $reports/global_timing.rpt a]
    puts $file "$label:"
    close $file
    tee -append -file $reports/global_timing.rpt {report_worst_slack -max -digits 3}
    tee -append -file $reports/global_timing.rpt {report_worst_slack -min -digits 3}
}
eco_estimates edits

# The new cones come from synthesis, sized for wires of no length, so they
# are repaired on these estimates, with the released block held and no cell
# moved; then the released cells on the ECO's nets may change their
# threshold voltage, which keeps their footprint. Each round ends with new
# global routes, whose estimates the next round repairs.
#
# Hold is only mended where it fails on these estimates (a margin just under
# zero pads no end that meets it). The aim of 15 ps comes after detailed
# routing, on extracted wires, where the released block's narrow ends read as
# the sign-off reads them.
for {set round 1} {$round <= 3} {incr round} {
    hold_released
    repair_design
    repair_timing -setup -setup_margin 10 -skip_cell_moves
    free_released
    hold_released 1
    repair_timing -setup -setup_margin 10 -skip_cell_moves -match_cell_footprint
    set_dont_use {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
    repair_timing -hold -hold_margin -0.001 -skip_cell_moves -match_cell_footprint
    unset_dont_use {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
    free_released
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
            error "eco: [$inst getName] was added unplaced"
        }
    }
    legalize_new
    count_moved "repair round $round"
    eco_estimates "repair round $round"
}

# Wires go only from nets whose pins changed, or whose cells were added,
# resized or moved; the next session routes those, and only those.
set moved_or_resized [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        dict set moved_or_resized $name added
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        dict set moved_or_resized $name resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict set moved_or_resized $name moved
    }
}
set touched_nets {}
foreach net [$block getNets] {
    if {![signal_net $net]} {
        continue
    }
    set touched [expr {![unchanged_net $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved_or_resized [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched_nets [$net getName]
    }
}
set file [open $reports/touched_nets.txt w]
puts $file [join [lsort $touched_nets] \n]
close $file
puts "eco: [llength $touched_nets] nets to route"
write_db $reports/pre_route.odb
write_def $reports/pre_route.def
