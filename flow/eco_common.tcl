# Procedures shared by the sessions of the ECO stage: parasitics, port hold,
# and the base block's cells and nets

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/route
file mkdir $reports

# Parasitics go in ahead of the constraints, as in sign-off. The port budgets
# count from the register nearest the mean clock arrival, which is only
# found right once the clock nets have wires.
proc read_extracted {name} {
    global platform reports timing_corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/$name.spef
    foreach timing_corner $timing_corners {
        read_spef -corner $timing_corner $reports/$name.spef
    }
}

proc report_port_hold {file} {
    set out [open $file w]
    foreach {label from to} {
        "req_* inputs" req_* {}
        "rsp_ready inputs" rsp_ready* {}
        "req_ready outputs" {} req_ready*
        "rsp_valid and rsp_symbol outputs" {} {rsp_valid* rsp_symbol*}
    } {
        set paths [expr {$from ne "" ? [find_timing_paths -path_delay min -from [get_ports $from]]
                                     : [find_timing_paths -path_delay min -to [get_ports $to]]}]
        set slack [get_property [lindex $paths 0] slack]
        puts $out [format "%-34s worst hold %.2f ps" $label $slack]
    }
    close $out
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_net {net} {
    return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# The base block as it starts: each cell's master, place and orientation,
# and each signal net's pins. The first session writes them for the later ones.
proc record_start {block} {
    global reports start_cells start_nets
    set start_cells [dict create]
    set start_nets [dict create]
    set out [open $reports/start_cells.txt w]
    foreach inst [$block getInsts] {
        set entry [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        dict set start_cells [$inst getName] $entry
        puts $out [list [$inst getName] {*}$entry]
    }
    close $out
    set out [open $reports/start_nets.txt w]
    foreach net [$block getNets] {
        if {[signal_net $net]} {
            set pins [net_pins $net]
            dict set start_nets [$net getName] $pins
            puts $out [list [$net getName] $pins]
        }
    }
    close $out
}

proc read_start {} {
    global reports start_cells start_nets
    set start_cells [dict create]
    set start_nets [dict create]
    set file [open $reports/start_cells.txt]
    while {[gets $file line] >= 0} {
        dict set start_cells [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    set file [open $reports/start_nets.txt]
    while {[gets $file line] >= 0} {
        dict set start_nets [lindex $line 0] [lindex $line 1]
    }
    close $file
}

# A base net is unchanged while it has the pins it started with.
proc unchanged_net {net} {
    global start_nets
    set name [$net getName]
    return [expr {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]}]
}
