# Static IR drop of the placed layout, fed from the bumps

source [file dirname [info script]]/common.tcl
read_stage $build/place/$top.odb
set reports $build/ir
file mkdir $reports

# macro power while accessed, from the specification
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3
    } elseif {$master eq "fakeram7_256x256"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 6.0e-3
    }
}

# Before the clock tree each lane's clock gate drives every register of its
# lane, and that whole load would sit on one cell's rail. The tree will carry
# it, so the gates are counted with a tree buffer's share only.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-5
    }
}

# Logic power comes from a flat activity until the workload's own activity
# is read at sign-off.
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
estimate_parasitics -placement
tee -file $reports/power.rpt {report_power}

foreach net {VDD VSS} {
    tee -file $reports/$net.rpt [list analyze_power_grid -net $net -vsrc $build/floorplan/$net.vsrc \
        -voltage_file $reports/$net.voltage.csv -error_file $reports/$net.errors.rpt]
}
