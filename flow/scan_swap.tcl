# Scan flops in place of the plain ones, ahead of stitching

# DFFHQNxN becomes SDFHxN of the same flavour under the same name: D, CLK and
# QN keep their nets, SE joins scan_en and SI holds the flop's own output until
# the chains are stitched by location. The masters differ in pins, so each
# flop is made anew rather than swapped.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R)$} $name -> drive flavour]} {
        if {[regexp {^DFF} $name]} {
            lappend left $name
        }
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect
if {[llength $left]} {
    error "scan_swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
puts "scan_swap: $swapped flops"
