# Hand-off views in a fresh session: LEF and Liberty read, a netlist linked

source $::env(HANDOFF_SETTINGS)

# kit
foreach lef $kit_lefs {
    read_lef $lef
}
foreach lib $kit_libs {
    read_liberty $lib
}

# The check reads every line between the markers, and any warning there fails it.
if {[llength $block_lefs] || [llength $block_libs]} {
    puts "HANDOFF begin views"
    foreach lef $block_lefs {
        read_lef $lef
    }
    foreach lib $block_libs {
        read_liberty $lib
    }
    puts "HANDOFF end views"
}

puts "HANDOFF begin link"
read_verilog $netlist
link_design $top
puts "HANDOFF end link"

set block [ord::get_db_block]
puts "HANDOFF result instances [llength [$block getInsts]]"
puts "HANDOFF result ports [llength [$block getBTerms]]"

# Supply pins left open, counted apart for masters whose Liberty has no supply pins
set open_cells 0
set open_macros 0
set floating 0
set connected 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            if {$net eq "NULL"} {
                if {[$master isBlock]} {
                    incr open_macros
                } else {
                    incr open_cells
                }
            }
        } elseif {[$master getName] eq $block_master} {
            if {$net eq "NULL"} {
                incr floating
            } else {
                incr connected
            }
        }
    }
}
puts "HANDOFF result open_supply_pins $open_cells"
puts "HANDOFF result open_macro_supply_pins $open_macros"

# The parent's netlist holds the block alone, and every pin of it must reach a port.
if {$block_master ne ""} {
    set found [[ord::get_db] findMaster $block_master]
    if {$found eq "NULL"} {
        puts "HANDOFF result block_master missing"
    } else {
        puts "HANDOFF result block_master [$found getName] [$found getWidth] [$found getHeight]"
        puts "HANDOFF result block_pins [llength [$found getMTerms]]"
        set used 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $block_master} {
                incr used
            }
        }
        puts "HANDOFF result block_instances $used"
        puts "HANDOFF result block_unconnected_pins $floating"
        puts "HANDOFF result block_connected_pins $connected"
        puts "HANDOFF result block_liberty [llength [get_lib_cells -quiet */$block_master]]"
    }
}
