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
