# Floorplan: L outline, macros, pins, taps, power grid and scan flops

source [file dirname [info script]]/common.tcl

read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)

# outline from the synthesized area
source $build/floorplan/floorplan.tcl
initialize_floorplan -die_area $fp_die -core_area $fp_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
apply_settings

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/taps.tcl
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

report_design_area
write_stage $build/floorplan
