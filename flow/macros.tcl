# Macro placement by role, from the floorplan's slots

set role_patterns {
    {^gen_lane\[(\d+)\]\.u_lane\.u_store\.gen_bank\[(\d+)\]\.gen_word\[(\d+)\]\.u_cdf_sram\.u_macro$} {lane %s cdf %s %s}
    {^gen_lane\[(\d+)\]\.u_lane\.u_count_sram\.u_macro$} {lane %s count}
    {^gen_lane\[(\d+)\]\.u_lane\.u_above_sram\.u_macro$} {lane %s above}
    {^u_engine\.gen_frame\[(\d+)\]\.u_frame_sram\.u_macro$} {frame %s}
}

set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 fakeram7_256x256}} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set role ""
    foreach {pattern format} $role_patterns {
        set fields [lrange [regexp -inline $pattern $name] 1 end]
        if {[llength $fields]} {
            set role [format $format {*}$fields]
            break
        }
    }
    if {$role eq "" || ![dict exists $fp_macros $role]} {
        error "macros: $name ($master) has no slot in the floorplan"
    }
    if {[dict exists $placed $role]} {
        error "macros: $name and [dict get $placed $role] both claim $role"
    }
    lassign [dict get $fp_macros $role] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    dict set placed $role $name
}

set unused {}
foreach role [dict keys $fp_macros] {
    if {![dict exists $placed $role]} {
        lappend unused $role
    }
}
if {[llength $unused]} {
    error "macros: no instance for [join $unused {, }]"
}
puts "macros: [dict size $placed] placed"
