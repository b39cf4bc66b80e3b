# Well taps, and one in each row piece that tapcell leaves bare

set tap_master TAPCELL_ASAP7_75t_R
set macro_halo_x 0.54
set macro_halo_y 2.16
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Narrow row pieces beside macros can come out of tapcell without a tap, and
# every cell needs one within 30 um, so each bare piece gets one in its middle.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set found 0
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= $x0 && $x < $x1} {
                set found 1
                break
            }
        }
    }
    if {$found} {
        continue
    }
    set sites [expr {($x1 - $x0) / $site_width}]
    set x [expr {$x0 + ($sites / 2) * $site_width}]
    set inst [odb::dbInst_create $block $master TAP_ROW_[incr added]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIXED
}
puts "taps: $added added in narrow rows"
