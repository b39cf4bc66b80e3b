# Routed block or its timing model at one corner: parasitics and the parent
# constraints read, or the timing at a list of ports

source $::env(HANDOFF_SETTINGS)

foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# The check reads every line between the markers, and any warning there fails it.
if {$spef ne ""} {
    puts "HANDOFF begin spef"
    read_spef $spef
    puts "HANDOFF end spef"

    # A driver without parasitics counts only where its net has loads.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {[regexp {^Found|^$} $name] || [llength [get_pins -quiet $name]] != 1} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set loads 0
        if {[llength $net]} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        puts "HANDOFF unannotated $name $loads"
    }
}

if {$sdc ne ""} {
    puts "HANDOFF begin sdc"
    read_sdc $sdc
    puts "HANDOFF end sdc"
    puts "HANDOFF result clocks [llength [all_clocks]]"
}

# Timing at the ports, measured alike on the routed block and on its model:
# clocks propagated, no uncertainty, zero delay and slew outside, a fixed load.
# Setup and hold are the constraints at an input, clock to output the arrival
# at an output, each for a rising and a falling data edge and counted from the
# clock's edge at its port.
proc slack_at {side end edge object} {
    set path [find_timing_paths -${edge}_$end $object -path_delay $side]
    if {![llength $path]} {
        error "no $side path $end [get_full_name $object] on $edge"
    }
    return [get_property $path slack]
}

if {[llength $ports]} {
    foreach {name period port} $clocks {
        create_clock -name $name -period $period [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    if {$derates ne ""} {
        source $derates
    }
    set_load $load [all_outputs]
    foreach {port clock direction} $ports {
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
        }
    }

    set result [open $out w]
    foreach {port clock direction} $ports {
        set period [get_property [get_clocks $clock] period]
        set object [get_ports $port]
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                puts $result "$port setup_$edge [expr {$period - [slack_at max from $edge $object]}]"
                puts $result "$port hold_$edge [expr {-[slack_at min from $edge $object]}]"
            } else {
                puts $result "$port clock_to_output_max_$edge [expr {$period - [slack_at max to $edge $object]}]"
                puts $result "$port clock_to_output_min_$edge [slack_at min to $edge $object]"
            }
        }
    }
    close $result
    puts "HANDOFF result measured [expr {[llength $ports] / 3}]"
}
