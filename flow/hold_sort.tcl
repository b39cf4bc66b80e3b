# Hold slack at the loads of every hold buffer, in one mode and corner

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set routed $::env(ROUTED_FINAL)
set mode $::env(SIGNOFF_MODE)
read_db $routed/$top.odb

# The parasitics go in before the constraints, as at sign-off, so that the
# port budgets take the same reference register.
read_spef $routed/$top.spef
read_sdc $::env(SDC)

proc pin_times {pin} {
    lmap property {slack_min_rise slack_min_fall arrival_min_rise arrival_min_fall} {
        get_property $pin $property
    }
}

proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    # The SRAM views mark their cells as memories, not as macros.
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        return macro
    }
    if {[get_property $cell is_clock_gate]} {
        return clock_gate
    }
    foreach cell_pin [get_pins -of_objects $cell] {
        if {[get_property $cell_pin is_register_clock]} {
            return register
        }
    }
    if {[string match hold* [get_name $cell]]} {
        return hold
    }
    return logic
}

# kinds of the timing endpoints behind a logic load
proc endpoint_kinds {pin} {
    set kinds {}
    foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
        set kind [pin_kind $endpoint]
        if {$kind ne "port"} {
            set kind $kind:[get_property $endpoint name]
        }
        lappend kinds $kind
    }
    return [join [lsort -unique $kinds] ,]
}

# one row per buffer, and one per load that is not a hold buffer
set start [clock seconds]
set out [open $::env(HOLD_SESSION) w]
puts $out "# mode $mode corner $corner"
set buffers 0
foreach cell [get_cells hold*] {
    set name [get_name $cell]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set drivers [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set source [expr {[llength $drivers] ? [get_name [get_cells -of_objects [lindex $drivers 0]]] : "port"}]
    puts $out [join [list buffer $name $source {*}[pin_times $input]] \t]
    incr buffers

    set net [get_nets -of_objects $output]
    foreach port [get_ports -quiet -of_objects $net] {
        puts $out [join [list load $name [get_name $port] port - - {*}[pin_times $port]] \t]
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set kind [pin_kind $pin]
        if {$kind eq "hold"} {
            continue
        }
        set behind [expr {$kind eq "logic" ? [endpoint_kinds $pin] : "-"}]
        puts $out [join [list load $name [get_full_name $pin] $kind [get_property $pin name] $behind \
                             {*}[pin_times $pin]] \t]
    }
}
puts $out "# buffers $buffers seconds [expr {[clock seconds] - $start}]"
close $out
puts "hold_sort: $buffers hold buffers at $mode $corner"
