# Pictures of the placed layout and its routing congestion, or of the routed layout

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(PICTURE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(PICTURE_DEF)
set_routing_layers -signal M2-M7
file mkdir $out

set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
if {$routed} {
    set images {routed}
} else {
    set images {placed congestion}
}

# The router's database cannot be read here, so the heat map comes from a
# global route of the same placed DEF in this session.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$routed} {
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Layers/M8" visible false
        gui::set_display_controls "Layers/M9" visible false
        save_image -width 1600 $out/routed.png
    } else {
        save_image -width 1600 $out/placed.png

        global_route -allow_congestion
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 1
        save_image -width 1000 $out/congestion.png
    }
} false

foreach image $images {
    if {![file exists $out/$image.png]} {
        error "picture: $out/$image.png was not written"
    }
}
