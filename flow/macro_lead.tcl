# Clock arrivals at every SRAM and at the registers on either side of it, with
# the hold paths on both sides and the slack at its clock gate, at one corner

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set routed $::env(ROUTED_FINAL)
read_db $routed/$top.odb

# The parasitics go in before the constraints, as at sign-off, so that the
# port budgets take the same reference register.
read_spef $routed/$top.spef
read_sdc $::env(SDC)

proc macro_pins {cell patterns} {
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        foreach pattern $patterns {
            if {[string match $pattern [get_property $pin name]]} {
                lappend found $pin
                break
            }
        }
    }
    return $found
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

proc is_memory {cell} {
    expr {[get_property $cell is_memory] || [get_property $cell is_macro]}
}

# Library hold time and common-path credit of the worst hold path. The
# report goes through a file, since the timers differ in what a Tcl variable
# can catch, and each one is kept beside the session's rows.
set path_report [file rootname $::env(LEAD_SESSION)]_paths.rpt
close [open $path_report w]

proc check_terms {args} {
    global path_report
    set scratch $path_report.part
    report_checks -path_delay min {*}$args -format full -digits 3 > $scratch
    set file [open $scratch]
    set text [read $file]
    close $file
    file delete $scratch
    set file [open $path_report a]
    puts -nonewline $file $text
    close $file

    set hold [expr {[regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+library hold time} $text -> value] ? $value : "-"}]
    set credit 0.0
    if {[regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> value]} {
        set credit [expr {-$value}]
    }
    return [list $hold $credit]
}

# Slack, startpoint, first and last arrival and the delay of the hold
# buffers on each path. The path objects are read out before any other
# timing query, since a new query may free them.
proc path_figures {paths} {
    set figures {}
    foreach path $paths {
        set buffered 0.0
        set previous ""
        set points [get_property $path points]
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [string match hold*/* [get_full_name $pin]]
                && [get_property $pin direction] eq "output"} {
                set buffered [expr {$buffered + $arrival - $previous}]
            }
            set previous $arrival
        }
        lappend figures [list [get_property $path slack] [get_property $path startpoint] \
                             [get_property [lindex $points 0] arrival] $previous $buffered]
    }
    return $figures
}

# The macro's own gate drives its clock pin, perhaps through buffers of its
# own. The walk stops at a net with other loads, because behind that lies
# the shared tree and the lane clock gates.
proc clock_gate_of {pin} {
    for {set step 0} {$step < 8} {incr step} {
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
            return ""
        }
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            return ""
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[get_property $cell is_clock_gate]} {
            return $cell
        }
        if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            return ""
        }
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    return ""
}

proc minimum {list} {
    expr {[llength $list] ? [tcl::mathfunc::min {*}$list] : "-"}
}

proc maximum {list} {
    expr {[llength $list] ? [tcl::mathfunc::max {*}$list] : "-"}
}

set start [clock seconds]
set columns {macro clock_early clock_late feed_registers feed_other feed_early feed_late lead_in
    capture_registers capture_other capture_late lead_out input_slack input_slack_unbuffered
    clock_to_output_min input_wire_min input_path_min input_hold input_credit
    read_slack read_clock_to_output read_path_min read_hold read_credit gate gate_setup gate_hold}
set out [open $::env(LEAD_SESSION) w]
puts $out "# corner $corner"
puts $out [join $columns \t]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set row [dict create macro [get_full_name $cell]]
    set clock [macro_pins $cell clk]
    set clock_early [get_property $clock arrival_min_rise]
    set clock_late [get_property $clock arrival_max_rise]
    dict set row clock_early $clock_early
    dict set row clock_late $clock_late
    set inputs [macro_pins $cell {ce_in we_in addr_in* wd_in*}]
    set outputs [macro_pins $cell rd_out*]

    # registers that feed the macro
    set early {}
    set other 0
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock] && ![is_memory [get_cells -of_objects $pin]]} {
            lappend early [get_property $pin arrival_min_rise]
        } else {
            incr other
        }
    }
    dict set row feed_registers [llength $early]
    dict set row feed_other $other
    dict set row feed_early [minimum $early]
    dict set row feed_late [maximum $early]
    dict set row lead_in [expr {[llength $early] ? [minimum $early] - $clock_late : "-"}]

    # registers that capture its read data
    set late {}
    set other 0
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set capture ""
        if {![get_property $pin is_port] && ![is_memory [get_cells -of_objects $pin]]} {
            set capture [clock_pin [get_cells -of_objects $pin]]
        }
        if {$capture ne ""} {
            lappend late [get_property $capture arrival_max_rise]
        } else {
            incr other
        }
    }
    dict set row capture_registers [llength $late]
    dict set row capture_other $other
    dict set row capture_late [maximum $late]
    dict set row lead_out [expr {[llength $late] ? [maximum $late] - $clock_early : "-"}]

    # hold paths into the macro, one per input pin
    set slacks {}
    set unbuffered {}
    set clock_to_output {}
    set wires {}
    set feed_paths {}
    set paths [find_timing_paths -path_delay min -to $inputs -endpoint_path_count 4 \
                   -group_path_count [expr {4 * [llength $inputs]}]]
    foreach figures [path_figures $paths] {
        lassign $figures slack launch output_time end_time buffered
        lappend slacks $slack
        lappend unbuffered [expr {$slack - $buffered}]
        set launch_clock [expr {[get_property $launch is_port] ? "" : [clock_pin [get_cells -of_objects $launch]]}]
        if {$launch_clock eq ""} {
            continue
        }
        set wire [expr {$end_time - $output_time - $buffered}]
        set delay [expr {$output_time - [get_property $launch_clock arrival_min_rise]}]
        lappend clock_to_output $delay
        lappend wires $wire
        lappend feed_paths [expr {$delay + $wire}]
    }
    dict set row input_slack [minimum $slacks]
    dict set row input_slack_unbuffered [minimum $unbuffered]
    dict set row clock_to_output_min [minimum $clock_to_output]
    dict set row input_wire_min [minimum $wires]
    dict set row input_path_min [minimum $feed_paths]
    lassign [check_terms -to $inputs] hold credit
    dict set row input_hold $hold
    dict set row input_credit $credit

    # read paths, one per capturing endpoint
    set slacks {}
    set delays {}
    set reads {}
    set paths [find_timing_paths -path_delay min -through $outputs -endpoint_path_count 1 \
                   -group_path_count 100000]
    foreach figures [path_figures $paths] {
        lassign $figures slack launch output_time end_time
        lappend slacks $slack
        lappend delays [expr {$output_time - $clock_early}]
        lappend reads [expr {$end_time - $output_time}]
    }
    dict set row read_slack [minimum $slacks]
    dict set row read_clock_to_output [minimum $delays]
    dict set row read_path_min [minimum $reads]
    lassign [check_terms -through $outputs] hold credit
    dict set row read_hold $hold
    dict set row read_credit $credit

    # its clock gate's enable
    set gate [clock_gate_of $clock]
    if {$gate ne ""} {
        set enable [macro_pins $gate ENA]
        dict set row gate [get_full_name $gate]
        dict set row gate_setup [get_property $enable slack_max]
        dict set row gate_hold [get_property $enable slack_min]
    } else {
        foreach column {gate gate_setup gate_hold} {
            dict set row $column -
        }
    }

    puts $out [join [lmap column $columns {
        set value [dict get $row $column]
        expr {[string is integer -strict $value] || ![string is double -strict $value] ? $value : [format %.3f $value]}
    }] \t]
    incr macros
}
puts $out "# macros $macros seconds [expr {[clock seconds] - $start}]"
close $out
puts "macro_lead: $macros macros at $corner"
