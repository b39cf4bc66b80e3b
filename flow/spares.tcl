# Spare cell groups for metal-only changes

# The pitch and the centre distance at which a gap gets a group of its own
# follow from the 25 um reach to a spare of each kind (specification, section
# Spare cells). A group spans about 7 um of one row, so its cells lie within
# 3.5 um of its centre, and no row point may be farther than 21.5 um from a
# group centre.
set spare_pitch 30.0
set spare_centre_limit 21.5
set spare_gap_step 1.0

set spare_kinds {
    flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp67 nor1 NOR2xp67
    inv0 INVx1 inv1 INVx1 ao0 AO22x1 aoi0 AOI21xp5 tie0 TIELOx1 oai0 OAI21xp5
    xor0 XOR2xp5 buf0 BUFx4 buf1 BUFx4 delay0 HB1xp67
}

set block [ord::get_db_block]
set tech_db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# row pieces by their y, and the fixed cells already in them
set row_pieces [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_ys [lsort -integer [dict keys $row_pieces]]

set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Flavour of the logic around a point: cells binned at 15 um, the most
# common threshold flavour of the combinational cells in the 3 x 3 bins
set flavour_bin [expr {15 * $dbu}]
set flavour_counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] || [regexp {^(FILLER|TAPCELL|DECAP|SDF|DFF|ICG)} $master]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict incr flavour_counts "[expr {$x / $flavour_bin}],[expr {$y / $flavour_bin}],$flavour"
}

proc local_flavour {x y} {
    global flavour_bin flavour_counts
    set best R
    set best_count -1
    foreach flavour {R L SL} {
        set count 0
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
                set key "[expr {$x / $flavour_bin + $di}],[expr {$y / $flavour_bin + $dj}],$flavour"
                if {[dict exists $flavour_counts $key]} {
                    incr count [dict get $flavour_counts $key]
                }
            }
        }
        if {$count > $best_count} {
            set best $flavour
            set best_count $count
        }
    }
    return $best
}

proc interval_free {intervals low high} {
    foreach interval $intervals {
        lassign $interval a b
        if {$low < $b && $high > $a} {
            return 0
        }
    }
    return 1
}

# The first place at or right of x where a cell of this width fits in one
# of the row's pieces, or -1
proc fit_in_row {y x width} {
    global row_pieces occupied site_width
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    foreach piece [dict get $row_pieces $y] {
        lassign $piece low high
        if {$x + $width > $high || $x < $low} {
            continue
        }
        set first [expr {$low + (($x - $low + $site_width - 1) / $site_width) * $site_width}]
        for {set position $first} {$position + $width <= $high} {incr position $site_width} {
            if {[interval_free $taken $position [expr {$position + $width}]]} {
                return $position
            }
        }
    }
    return -1
}

# Cells of one group side by side in one row, as close to x as the row's
# fixed cells allow; the nearest rows are tried first.
proc place_group {name x y} {
    global block tech_db dbu row_ys row_height row_orient occupied spare_kinds site_width
    set flavour [local_flavour $x $y]
    set cells {}
    set width 0
    foreach {kind base} $spare_kinds {
        set master_name [expr {$kind in {flop0 flop1} ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_$flavour"}]
        set master [$tech_db findMaster $master_name]
        lappend cells $kind $master
        incr width [$master getWidth]
    }
    set rows_by_distance [lsort -integer -index 0 [lmap row_y $row_ys {list [expr {abs($row_y + $row_height / 2 - $y)}] $row_y}]]
    foreach entry [lrange $rows_by_distance 0 40] {
        set row_y [lindex $entry 1]
        set start [expr {$x - $width / 2}]
        # shifts of 18 sites, about a micron
        foreach shift {0 -3 3 -6 6 -10 10} {
            set cursor [expr {$start + $shift * 18 * $site_width}]
            set places {}
            set first -1
            foreach {kind master} $cells {
                set position [fit_in_row $row_y $cursor [$master getWidth]]
                if {$position < 0} {
                    break
                }
                if {$first < 0} {
                    set first $position
                }
                lappend places $kind $master $position
                set cursor [expr {$position + [$master getWidth]}]
            }
            if {[llength $places] == 3 * [llength $cells] / 2 && $cursor - $first <= $width + 2 * $dbu} {
                return [make_group $name $row_y $places]
            }
        }
    }
    return {}
}

proc make_group {name row_y places} {
    global block row_orient occupied
    set orient [dict get $row_orient $row_y]
    set tie_net [odb::dbNet_create $block ${name}_tie]
    $tie_net setSigType SIGNAL
    set insts {}
    foreach {kind master position} $places {
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient $orient
        $inst setLocation $position $row_y
        $inst setPlacementStatus FIRM
        dict lappend occupied $row_y [list $position [expr {$position + [$master getWidth]}]]
        lappend insts $kind $inst
    }
    foreach {kind inst} $insts {
        if {$kind eq "tie0"} {
            [$inst findITerm L] connect $tie_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        # A held flop stops the clock tree builder, so only gates are held.
        if {$kind ni {flop0 flop1}} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    set low [lindex $places 2]
    lassign [lrange $places end-2 end] kind master high
    incr high [$master getWidth]
    return [list [expr {($low + $high) / 2}] [expr {$row_y + [$master getHeight] / 2}]]
}

# grid groups
set core [$block getCoreArea]
set pitch [expr {int($spare_pitch * $dbu)}]
set groups {}
set column_count [expr {int(ceil(double([$core dx]) / $pitch))}]
set row_count [expr {int(ceil(double([$core dy]) / $pitch))}]
for {set row 0} {$row < $row_count} {incr row} {
    for {set column 0} {$column < $column_count} {incr column} {
        set x [expr {[$core xMin] + int(($column + 0.5) * $pitch)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $pitch)}]
        # only where standard-cell rows lie within half a pitch
        set near 0
        foreach row_y $row_ys {
            if {abs($row_y - $y) > $pitch / 2} {
                continue
            }
            foreach piece [dict get $row_pieces $row_y] {
                lassign $piece low high
                if {$x >= $low - $pitch / 2 && $x <= $high + $pitch / 2 && $high - $low >= 8 * $dbu} {
                    set near 1
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {!$near} {
            continue
        }
        set name [format "spare_r%02dc%02d" $row $column]
        set centre [place_group $name $x $y]
        if {$centre eq {}} {
            puts "spares: no room for $name near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
            continue
        }
        lappend groups $name $centre
    }
}
set grid_groups [expr {[llength $groups] / 2}]

# Points of every fourth row, one a micron, and their distance to the
# nearest group centre. The farthest point gets a group of its own until
# every point lies within the centre limit.
set samples {}
set step [expr {int($spare_gap_step * $dbu)}]
foreach {row_y skipped_1 skipped_2 skipped_3} $row_ys {
    foreach piece [dict get $row_pieces $row_y] {
        lassign $piece low high
        for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
            lappend samples $x [expr {$row_y + $row_height / 2}]
        }
    }
}
proc nearest_centre {x y groups} {
    set best 1e30
    foreach {name centre} $groups {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}
set distances {}
foreach {x y} $samples {
    lappend distances [nearest_centre $x $y $groups]
}
set limit [expr {$spare_centre_limit * $dbu}]
set gap_groups 0
while {1} {
    set worst -1
    set worst_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $limit} {
        break
    }
    set x [lindex $samples [expr {2 * $worst_index}]]
    set y [lindex $samples [expr {2 * $worst_index + 1}]]
    incr gap_groups
    set name [format "spare_e%02d" $gap_groups]
    set centre [place_group $name $x $y]
    if {$centre eq {} || $gap_groups > 60} {
        error "spares: no group fits near the gap at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    lappend groups $name $centre
    lassign $centre cx cy
    set updated {}
    foreach {sx sy} $samples distance $distances {
        set new [expr {hypot($sx - $cx, $sy - $cy)}]
        lappend updated [expr {$new < $distance ? $new : $distance}]
    }
    set distances $updated
}
# Each lane's control and count registers, and the configuration logic
# beside the ring, get two groups within the reach of their centroid.
set region_limit [expr {23.0 * $dbu}]
set region_sums [dict create]
set region_registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.state} $name -> lane]} {
        set region "lane $lane control"
    } elseif {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_counts\.} $name -> lane]} {
        set region "lane $lane counts"
    } elseif {[regexp {^(u_config|u_ring)\.} $name]} {
        set region "configuration and ring"
    } else {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend region_registers $region [list $x $y]
    if {![dict exists $region_sums $region]} {
        dict set region_sums $region {0 0 0}
    }
    lassign [dict get $region_sums $region] sx sy count
    dict set region_sums $region [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
}
set region_groups 0
dict for {region sums} $region_sums {
    lassign $sums sx sy count
    set x [expr {$sx / $count}]
    set y [expr {$sy / $count}]
    for {set attempt 0} {$attempt < 2} {incr attempt} {
        set near 0
        foreach {name centre} $groups {
            lassign $centre cx cy
            if {hypot($x - $cx, $y - $cy) <= $region_limit} {
                incr near
            }
        }
        if {$near >= 2} {
            break
        }
        incr region_groups
        set name [format "spare_c%02d" $region_groups]
        set centre [place_group $name $x $y]
        # A region in two clusters can have its centroid over a macro, so
        # the registers nearest to it are tried next.
        if {$centre eq {}} {
            set nearest [lsort -real -index 0 [lmap place [dict get $region_registers $region] {
                lassign $place rx ry
                list [expr {hypot($rx - $x, $ry - $y)}] $rx $ry
            }]]
            foreach entry [lrange $nearest 0 9] {
                lassign $entry distance rx ry
                set centre [place_group $name $rx $ry]
                if {$centre ne {}} {
                    puts [format "spares: %s placed beside a register %.1f um from the centroid of %s" \
                              $name [expr {$distance / double($dbu)}] $region]
                    break
                }
            }
        }
        if {$centre eq {}} {
            error "spares: no group fits near $region"
        }
        lappend groups $name $centre
    }
}

global_connect
puts [format "spares: %d groups (%d on the %.0f um grid, %d in gaps, %d beside control registers), %d cells, worst centre distance %.1f um" \
          [expr {[llength $groups] / 2}] $grid_groups $spare_pitch $gap_groups $region_groups \
          [expr {[llength $groups] / 2 * [llength $spare_kinds] / 2}] [expr {$worst / double($dbu)}]]
