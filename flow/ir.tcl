# Static IR drop of the routed block at the workload's power, fed at the bump feed points

source [file dirname [info script]]/common.tcl
read_stage $build/final/$top.odb
read_spef $build/final/$top.spef
set reports $build/ir
file mkdir $reports

# logic power
# The flat activity is chosen so that the cells take what they take in the
# sign-off workload, about 40 mW in run 012. ir_check.py holds the total to
# the recorded sign-off power, so retune it when that check fails.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1

# macro power
# The specification's access power comes on top of the macro's own Liberty
# power, as at sign-off. Taken alone it left the block at half of its power.
# The Liberty power counts an edge in every cycle (about 3 mW a macro at TT),
# but each macro's gate passes edges only at its accesses, and in the
# workload the macros drew 0.27 of that (33.5 of 126.2 mW, runs 018 and
# 016), so the estimate takes that share.
set access_power {fakeram_256x64 2.0e-3 fakeram7_256x256 6.0e-3}
set clocked_share 0.27
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $access_power $master]} {
        set liberty_power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
        set_pdnsim_inst_power -inst [$inst getName] \
            -power [expr {$clocked_share * $liberty_power + [dict get $access_power $master]}]
    }
}

# This report gives the macros their Liberty power alone. The access power
# shows only in the total of VDD.rpt and VSS.rpt.
tee -file $reports/power.rpt {report_power}

# feed points
# Each rail is fed at the points of the bump file, a 2 um square on the M9
# strap (its width) at each, as at sign-off. One 16 um square per bump
# read about 12% low.
set bumps [expr {[info exists ::env(BUMPS_TOML)] ? $::env(BUMPS_TOML) : "signoff/$top.bumps.toml"}]
set feed_points {}
set file [open $bumps]
foreach line [split [read $file] \n] {
    regexp {^sources\.(\w+) =} $line -> net
    if {[regexp {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y]} {
        dict lappend feed_points $net [list $x $y]
    }
}
close $file

foreach {net volts} {VDD 0.7 VSS 0.0} {
    if {![dict exists $feed_points $net]} {
        error "no $net feed points in $bumps"
    }
    set file [open $reports/$net.vsrc w]
    foreach point [dict get $feed_points $net] {
        puts $file [format "%.3f, %.3f, 2.0, %.3f" {*}$point $volts]
    }
    close $file

    tee -file $reports/$net.rpt [list analyze_power_grid -net $net -vsrc $reports/$net.vsrc \
        -voltage_file $reports/$net.voltage.csv -error_file $reports/$net.errors.rpt]
}
