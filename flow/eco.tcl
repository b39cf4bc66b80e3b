# ECO 2, first session: the patch's cells on reused spares, moved pins,
# clock and scan of the new flops; then the touched nets lose their wires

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
record_start $block

# Every net whose pins change is rerouted whole: the new nets, the nets that
# gain or lose a pin, and the tie nets of the reused spares.
set touched [dict create]

proc eco_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco2_net_* $name]} {
            error "eco: net $name is not in the database"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# The tie nets and the spare gates are held in the base, so the hold is
# lifted for each edit and put back after it.
proc eco_connect {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# A reused spare leaves its tie net on every input and takes the patch's
# nets; a spare input that the patch leaves out would stay tied, so it fails.
proc eco_use_spare {name pins} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "eco: $name is not a spare cell of the base"
    }
    set given [dict keys $pins]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni $given} {
            error "eco: input $name/$pin is not in the patch and would stay tied"
        }
    }
    $inst setDoNotTouch 0
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $name has no pin $pin"
        }
        eco_connect $iterm [eco_net $net_name]
    }
    $inst setDoNotTouch 1
}

proc eco_move {name pin net_name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    # a reused spare is held once its edit is done
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    eco_connect $iterm [eco_net $net_name]
    $inst setDoNotTouch $held
}

source $reports/edits.tcl

# No net may be left without a driver or with two. A base net can be left
# without loads where the patch takes its only load away; its driver stays,
# since no cell may go.
set dead {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || ($loads == 0 && [string match eco2_net_* $name])} {
        error "eco: net $name has $drivers drivers and $loads loads after the edits"
    }
    if {$loads == 0} {
        lappend dead $name
    }
}
set file [open $reports/unloaded_nets.txt w]
puts $file [join [lsort $dead] \n]
close $file
puts "eco: [llength $dead] base nets left without loads: [lsort $dead]"

# the touched nets lose their wires, which the next session routes anew
set file [open $reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
}
close $file
puts "eco: [dict size $touched] nets touched"

write_db $reports/pre_route.odb
write_def $reports/pre_route.def
