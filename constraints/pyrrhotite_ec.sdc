# Pyrrhotite-EC constraints (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. Without it we are in the layout
# flow, which times func with scan_en free so that shift paths are repaired too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "pyrrhotite_ec.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 952
}
set ring_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# scan enable
if {$mode eq "func"} {
    # Functional mode holds scan shift off.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode holds scan shift on, which also opens every lane clock gate.
    set_case_analysis 1 [get_ports scan_en]
}

# boundary electrical
# A timing view for the parent leaves the drivers out, because the view
# would count the clock port's driver into every arc.
if {!([info exists ::timing_view] && $::timing_view)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

proc port_budget {clock delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay [get_ports $inputs]
        set_input_delay {*}$clock -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay [get_ports $outputs]
        set_output_delay {*}$clock -min 0 [get_ports $outputs]
    }
}

if {$mode eq "shift"} {
    set share(request) 0.40
    set share(bitstream) 0.40
    set share(context) 0.40
    set share(other) 0.40
} else {
    set share(request) 0.35
    set share(bitstream) 0.45
    set share(context) 0.50
    set share(other) 0.50
}

# syntax engine: request and result
port_budget $core_clock [expr {$share(request) * $clk_period}] \
    {req_valid req_mode req_addr req_size req_symbol rsp_ready} \
    {req_ready rsp_valid rsp_symbol}

# bitstream in and out
port_budget $core_clock [expr {$share(bitstream) * $clk_period}] \
    {bs_in_valid bs_in_data bs_in_last bs_in_bytes bs_out_ready} \
    {bs_in_ready bs_out_valid bs_out_data bs_out_last bs_out_bytes}

# codec DMA context port
port_budget $core_clock [expr {$share(context) * $clk_period}] \
    {ctx_in_valid ctx_in_data ctx_out_ready} \
    {ctx_in_ready ctx_out_valid ctx_out_data ctx_out_last}

# configuration ring
port_budget $ring_clock [expr {0.40 * $ring_period}] \
    {ring_rst_n ring_in ring_shift ring_update} \
    {ring_out}

# core reset, scan enable and the core scan chains
port_budget $core_clock [expr {$share(other) * $clk_period}] \
    {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}

# In the flow scan_en stays free, so that the shift paths get hold repair.
# Its setup is real only in shift mode, whose clocks run at 100 MHz, so the
# flow bounds it as that mode does (60% of 10 ns after the 40% outside share).
if {$mode eq "flow"} {
    set_max_delay 6000 -from [get_ports scan_en]
}

# The last scan chain holds the ring registers, so its ports are timed on ring_clk.
port_budget $ring_clock [expr {$share(other) * $ring_period}] {scan_in[9]} {scan_out[9]}

# ring crossing
# The committed configuration bus is held stable for the whole four-phase
# handshake, and the core samples it only after its synchronised request, so
# one core period bounds every crossing path with a wide margin.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# The receiving side resolves each crossing through sync_2ff or the held bus, so hold across the clocks is not a real check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge and configuration-wanted enter the ring through sync_2ff, so the same bound applies the other way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# As above, hold between the unrelated clocks is not a real check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
