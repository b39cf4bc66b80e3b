# Placement: timing-driven global placement, scan stitching, repair and legalization, then placed timing at SS

source [file dirname [info script]]/common.tcl
read_stage $build/floorplan/$top.odb
set reports $build/place
file mkdir $reports

# Cells fill under a third of the room that the macros leave, so a lower
# target density spreads them into the bands and channels rather than piling
# them up at the macro pin edges.
global_placement -timing_driven -density 0.6

# scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# A buffer at every port keeps the outside load and drive off the logic.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over some inputs, and later repair may merge a port
# buffer into the logic, so every signal port gets one here and it is held.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk} || $net eq "NULL"} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        [[lindex $pins 0] getInst] setDoNotTouch 1
        continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
        error "place: output [$bterm getName] is not driven by a buffer alone"
    }
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$added]
    set inner [odb::dbNet_create $block port_net_$added]
    foreach pin $pins {
        $pin disconnect
        $pin connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
}
global_connect
puts "place: $added more port buffers"

# spare groups, fixed before legalization
source $::env(FLOW_DIR)/spares.tcl

estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on the placed wires, then legalize the resized cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# placed timing at the slow corner
estimate_parasitics -placement
report_design_area
tee -file $reports/timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/timing.rpt {report_tns -max -digits 3}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    >> $reports/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_cell_usage > $reports/cells.rpt

write_stage $build/place

# netlist for the scan shift simulation
write_verilog $build/place/$top.v
