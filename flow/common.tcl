# Technology, libraries and settings shared by the layout stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set lib_dir $::env(LIB_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set top pyrrhotite_ec

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x256.lef

# LVT first, so that new flops and clock buffers come out LVT. From the clock
# tree on, a stage sets timing_corners to {SS FF} before sourcing this file,
# so that hold is repaired at both corners.
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
} else {
    set timing_corners [list $corner]
}
foreach timing_corner $timing_corners {
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $timing_corner] : {}}]
    foreach flavour {LVT RVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${timing_corner}_nldm_*.lib]] {
            read_liberty {*}$corner_option $lib
        }
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeram7_256x256.lib
}

proc read_stage {odb} {
    read_db $odb
    read_sdc $::env(SDC)
    apply_settings
}

proc apply_settings {} {
    global platform lib_dir

    # restricted cell list
    set removed {}
    set file [open $lib_dir/dont_use.txt]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            lappend removed [string trim $line]
        }
    }
    close $file
    set_dont_use $removed

    # Registers and clock gates stay LVT, as in synthesis, since an RVT flop
    # costs about 35 ps a stage and repair would otherwise trade them for area.
    set_dont_use {DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R ICG*_ASAP7_75t_R}

    # wire estimates
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_routing_layers -signal M2-M7 -clock M2-M7
}

proc write_stage {dir} {
    global top
    file mkdir $dir
    write_db $dir/$top.odb
    write_def $dir/$top.def

    # the SLVT share after every stage that can change a threshold voltage
    lassign [slvt_count] cells slvt
    set file [open $dir/slvt.txt w]
    puts $file [format "slvt_share_pct %.2f\nslvt_cells %d\nlogic_cells %d" [expr {100.0 * $slvt / $cells}] $slvt $cells]
    close $file
}

# A stage names points where the tools' own additions may come in, from the
# folder that the make include gives, so that the stages keep to plain commands.
proc stage_hook {name} {
    if {[info exists ::env(STAGE_HOOKS)]} {
        set hook $::env(STAGE_HOOKS)/$name.tcl
        if {[file exists $hook]} {
            uplevel #0 [list source $hook]
        }
    }
}

# The SLVT share is held 2.5 points under the 25% cap, and a cell goes back
# to LVT only while its own setup slack stays at least 40 ps.
set slvt_target 22.5
set slvt_keep 40

# logic cells and their SLVT share, fillers, taps and macros left out
proc slvt_count {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

proc worst_output_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# SLVT is kept for cells near a failing path. Setup repair may pick it
# anywhere, so after each repair the SLVT cells with the most setup slack
# go back to LVT, one at a time and largest slack first, while the cell's
# own slack stays at least keep_ps, until the share is down to target_pct.
proc return_slvt {target_pct keep_ps} {
    lassign [slvt_count] cells slvt
    set before [expr {100.0 * $slvt / $cells}]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_SL $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]
            || [$inst isDoNotTouch]} {
            continue
        }
        set slack [worst_output_slack $inst]
        if {$slack > 2 * $keep_ps} {
            lappend candidates [list $slack $inst]
        }
    }
    set returned 0
    set refused 0
    foreach entry [lsort -real -decreasing -index 0 $candidates] {
        if {100.0 * $slvt / $cells <= $target_pct} {
            break
        }
        set inst [lindex $entry 1]
        set slvt_master [[$inst getMaster] getName]
        set lvt_master [regsub {_SL$} $slvt_master {_L}]
        if {[[ord::get_db] findMaster $lvt_master] eq "NULL"} {
            continue
        }
        replace_cell [get_cells [$inst getName]] [get_lib_cells */$lvt_master]
        if {[worst_output_slack $inst] < $keep_ps} {
            replace_cell [get_cells [$inst getName]] [get_lib_cells */$slvt_master]
            incr refused
        } else {
            incr returned
            incr slvt -1
        }
    }
    puts [format "slvt: %.2f%% -> %.2f%% of %d logic cells, %d back to LVT, %d kept for slack" \
              $before [expr {100.0 * $slvt / $cells}] $cells $returned $refused]
}
