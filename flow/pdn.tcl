# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh under the bumps

source $build/floorplan/bumps.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
# The M2 rail covers every M1-to-M2 cut of the grid along its length. On
# M1 alone the grid's cuts had 2 nm of M2 past them, and signal cuts on the
# next M2 track came within the deck's 30 nm corner spacing for cuts that no
# M2 end-cap covers (V1.S.3). The rail takes the track that the kit's track
# plan keeps on the row boundary.
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 4.8

# The mesh straps sit on absolute coordinates so that each bump lands on a
# strap of its own net.
lassign $fp_core_box core_x0 core_y0
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset [expr {$mesh_vdd_offset - $mesh_width / 2.0 - $core_y0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset [expr {$mesh_vdd_offset - $mesh_width / 2.0 - $core_x0}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches the deck needs: the default arrays put V6 and V8 cuts too close.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid: M5 straps over the M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x256} -voltage_domains CORE \
    -halo {0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $build/floorplan/failed_vias.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
