# Clock tree: register tree first, then the SRAM clock pins, then repair at both corners

set timing_corners {SS FF}
source [file dirname [info script]]/common.tcl
read_stage $build/place/$top.odb
set reports $build/cts
file mkdir $reports
set block [ord::get_db_block]

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers, which costs hundreds of hold buffers at their pins.
# Their clock pins are left off while the register tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# Clock wires are estimated on M5, where the tree is mostly routed.
set_wire_rc -clock -layer M5
stage_hook pre_cts
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Each macro gets a clock buffer of its own beside its clock pin, driven by
# the net that feeds the leaf buffer nearest to it, so it is clocked with
# its registers. Hung straight on a leaf net, the macro's pin and wire
# slowed that leaf's edge past the clock slew limit for its registers.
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
        } elseif {[$master isSequential]} {
            set drives_registers 1
        }
    }
    if {$drives_registers} {
        lappend leaves $net
    }
    return $leaves
}

set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set hung 0
foreach entry $macro_clocks {
    lassign $entry inst net
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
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
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf of [$net getName] for [$inst getName]"
    }
    set parent [[[$best getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$hung]
    set macro_net [odb::dbNet_create $block clknet_macro_$hung]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr hung
}
global_connect
detailed_placement
puts "cts: $hung macro clock pins on buffers of their own off the register tree"

# Timing repair against the built tree. The constraints are read again, so
# that the port delays count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
stage_hook post_cts
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Hold buffers only add delay, so they never need SLVT.
set_dont_use {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 10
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
