# ECO routing, second session: only the nets that the ECO touched are routed.
# Every other signal net keeps its wires. The router may move sound wires to
# make way, so here each of those nets holds its wires as special wires, shape
# for shape, which the router only routes around. This session's DEF then
# gives the touched nets' wires, and the first session's database the rest.

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl
read_db $reports/pre_route.odb
apply_settings
set block [ord::get_db_block]

set touched [dict create]
set file [open $reports/touched_nets.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set touched $name 1
    }
}
close $file

# Reused spares: their outputs had no wires in the base, so a wire of
# another net on the lowest layers over one may have to make way for its
# pins. Such a net keeps its wires as ordinary wires, which the router may
# move. Violations that this leaves are settled by a further pass that frees
# the nets named in them.
set halo 0
set bin 2000
set low_layers {M1 V1 M2}
set hot [dict create]
set hot_cells 0
set file [open $reports/spares_used.txt]
foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: reused spare $name is not in the database"
    }
    incr hot_cells
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            dict lappend hot $bx,$by [list $x1 $y1 $x2 $y2]
        }
    }
}
close $file

# Where an earlier pass of this session left violations, the nets that the
# router named in them, and every net with a shape close by on any layer,
# keep ordinary wires in the next pass.
set released [dict create]
if {[file exists $reports/route_release.txt]} {
    set file [open $reports/route_release.txt]
    foreach name [split [read $file] \n] {
        if {$name ne ""} {
            dict set released $name 1
        }
    }
    close $file
}
set hot_all [dict create]
set hot_boxes 0
set spot_halo 0
if {[file exists $reports/route_hot.txt]} {
    set file [open $reports/route_hot.txt]
    while {[gets $file line] >= 0} {
        lassign $line x1 y1 x2 y2
        set x1 [expr {$x1 - $spot_halo}]
        set y1 [expr {$y1 - $spot_halo}]
        set x2 [expr {$x2 + $spot_halo}]
        set y2 [expr {$y2 + $spot_halo}]
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                dict lappend hot_all $bx,$by [list $x1 $y1 $x2 $y2]
            }
        }
        incr hot_boxes
    }
    close $file
}

proc overlaps {table x1 y1 x2 y2} {
    global bin
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![dict exists $table $bx,$by]} {
                continue
            }
            foreach box [dict get $table $bx,$by] {
                lassign $box hx1 hy1 hx2 hy2
                if {$x1 < $hx2 && $x2 > $hx1 && $y1 < $hy2 && $y2 > $hy1} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc near_eco_cells {net} {
    global hot hot_all low_layers
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {$layer in $low_layers && [overlaps $hot $x1 $y1 $x2 $y2]} {
            return 1
        }
        if {[dict size $hot_all] && [overlaps $hot_all $x1 $y1 $x2 $y2]} {
            return 1
        }
    }
    return 0
}

proc hold_as_special {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "eco: net [$net getName] has a via that is not the technology's"
            }
            # The shape is the via's outline; its origin lies that far from it.
            set outline [$via getBBox]
            set x [expr {[$shape xMin] - [$outline xMin]}]
            set y [expr {[$shape yMin] - [$outline yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held 0
set shapes 0
set movable {}
foreach net [$block getNets] {
    if {![signal_net $net] || [dict exists $touched [$net getName]]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    if {[dict exists $released [$net getName]] || [near_eco_cells $net]} {
        lappend movable [$net getName]
        continue
    }
    incr shapes [hold_as_special $net]
    incr held
}
set file [open $reports/movable_nets.txt w]
puts $file [join [lsort $movable] \n]
close $file
set unrouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: touched net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco: touched net $name still has wires"
    }
}
puts "eco: $hot_cells spares reused; $held nets hold their wires ($shapes shapes),\
    [llength $movable] nets near those cells keep ordinary wires; [dict size $touched] nets to route"

# The routers weigh nets by their slack; the held nets are timed on
# estimates here, since their wires are special.
read_sdc $::env(SDC)
global_route -allow_congestion -congestion_report_file $reports/congestion_route.rpt
detailed_route -output_drc $reports/drc_held.rpt -verbose 1
write_def $reports/routed.def

# The violations left, for the next pass: their boxes join route_hot.txt.
set violations 0
set file [open $reports/drc_held.rpt]
set out [open $reports/route_hot.txt a]
set named [open $reports/route_release.txt a]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && ![dict exists $touched $name]} {
                puts $named $name
            }
        }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        incr violations
        set units [[$block getTech] getDbUnitsPerMicron]
        puts $out [list [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
                       [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
    }
}
close $out
close $named
close $file
set file [open $reports/route_violations.txt w]
puts $file $violations
close $file
puts "eco: $violations violations left by the router with the held wires ($hot_boxes spots of earlier passes)"
