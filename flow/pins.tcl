# Pins at the positions that the floorplan derived from the data flow

foreach pin $fp_pins {
    lassign $pin port layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

set loose {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    error "pins: [llength $loose] ports have no place, such as [lindex $loose 0]"
}
puts "pins: [llength $fp_pins] placed"
