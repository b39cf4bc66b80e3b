# Functional ECO on the released routed block: new cones in, dead logic out,
# then placement of the new cells and routing of the touched nets only

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/route
file mkdir $reports
read_db $::env(ECO_START)
apply_settings
set block [ord::get_db_block]

# Parasitics go in ahead of the constraints, as in sign-off. The port budgets
# count from the register nearest the mean clock arrival, which is only
# found right once the clock nets have wires.
proc read_extracted {name} {
    global platform reports timing_corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/$name.spef
    foreach timing_corner $timing_corners {
        read_spef -corner $timing_corner $reports/$name.spef
    }
}

proc report_port_hold {file} {
    set out [open $file w]
    foreach {label from to} {
        "req_* inputs" req_* {}
        "rsp_ready inputs" rsp_ready* {}
        "req_ready outputs" {} req_ready*
        "rsp_valid and rsp_symbol outputs" {} {rsp_valid* rsp_symbol*}
    } {
        set paths [expr {$from ne "" ? [find_timing_paths -path_delay min -from [get_ports $from]]
                                     : [find_timing_paths -path_delay min -to [get_ports $to]]}]
        set slack [get_property [lindex $paths 0] slack]
        puts $out [format "%-34s worst hold %.2f ps" $label $slack]
    }
    close $out
}

read_extracted start
read_sdc $::env(SDC)
report_port_hold $reports/port_hold_start.rpt
tee -file $reports/timing_start.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/timing_start.rpt {report_worst_slack -min -digits 3}

# the start, for the counts at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

remove_fillers

# The global routes of the released block, kept up to date from here on
global_route -congestion_report_file $reports/congestion_start.rpt
global_route -start_incremental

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

proc legalize_new {} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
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
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_edits.rpt
estimate_parasitics -global_routing
tee -file $reports/global_timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/global_timing.rpt {report_worst_slack -min -digits 3}

# The new cones come from synthesis, sized for wires of no length, so they
# are repaired on the global routes. The released cells are held, and only
# the new ones are sized or buffered here.
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_design
repair_timing -setup -setup_margin 10

# Hold is only mended where it fails on these estimates. The aim of 15 ps
# comes after detailed routing, on extracted wires, where the released
# block's narrow ends read as the sign-off reads them.
set_dont_use {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 0
unset_dont_use {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "eco: [$inst getName] was added unplaced"
    }
}
legalize_new
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
tee -append -file $reports/global_timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/global_timing.rpt {report_worst_slack -min -digits 3}


# Wires go only from nets whose pins changed, or whose cells were added,
# resized or moved, and the router lays those again.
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
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved_or_resized [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}

detailed_route -output_drc $reports/drc.rpt -verbose 1
stage_hook post_detailed_route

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
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $entry 0]]} {
        dict incr counts removed
        lappend removed_all $name
    }
}
set file [open $reports/eco.rpt w]
dict for {kind count} $counts {
    puts $file "cells_$kind $count"
}
puts $file "nets_rerouted_before_repair $rerouted"
puts $file "dead_cells_swept [llength $removed]"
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
