# Synthesis of pyrrhotite_ec with gatesyn
lassign $argv lanes file_list lib_dir out_dir threads keep_modules
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# libraries at SS
# The first library sets the units (ps, fF), so the macros, in ns and pF, come last.
foreach flavour {LVT RVT SLVT} {
    set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib]]
    if {[llength $libraries] != 5} {
        error "synth.tcl: expected the five $flavour SS libraries in $lib_dir, found [llength $libraries]"
    }
    read_liberty {*}$libraries
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x256.lib

set list_file [open $lib_dir/dont_use.txt]
set removed [split [string trim [read $list_file]] \n]
close $list_file
if {[llength $removed] == 0} {
    error "synth.tcl: $lib_dir/dont_use.txt is empty"
}
set_dont_use $removed

# Registers and clock gates are LVT only, since RVT ones cost about 35 ps a stage.
set_dont_use {DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R}

# The HB delay cells are kept for hold repair. Synthesis took them as the
# smallest buffers for fan-out, at about 60 ps each on the scale paths.
set_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_SL}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}[glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the clock tree must not be charged to the paths at the ports.
set_layout_estimate -figures {latency 0}

# registers as written
# Sign-off's RTL check pairs registers by name, so none may be merged, inverted or moved.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_retiming -off
set_reset_inputs {rst_n ring_rst_n}

if {$keep_modules ne ""} {
    set_keep_hierarchy {*}$keep_modules
}

# design
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    lappend sources $line
}
close $list_file
read_rtl -top pyrrhotite_ec -parameter LANES=$lanes -ignore_assertions {*}$sources

# constraints, flow mode
set SIGNOFF_MODE flow
read_sdc -read_dir /opt/signoff constraints/pyrrhotite_ec.sdc

# The lane clock gates are instantiated by hand, so they stay even where an enable looks constant.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The inner stages guide the equivalence check and leave the netlist as it is.
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# results
report_results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat $out_dir/pyrrhotite_ec.v
