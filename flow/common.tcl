# ---------------------------------------------------------------
# common.tcl  Shared procs of the layout flow
# ---------------------------------------------------------------

# Views come from the flow platform's copy of the kit, which sign-off reads too. Its
# technology LEF has fixed vias only, and a DEF written with the kit's via rules does not read.
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level      $::env(LEVEL)
set build      $::env(BUILD)

# A number from the environment, else its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Views of one corner
# blocks is a list of {lef liberty} pairs, with CORNER in the Liberty name. After read_db the
# LEF views are in the database already, so with_lef is 0 there.
proc read_views {corner macros blocks {with_lef 1}} {
    global platform
    set cells  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set arrays [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    if {$with_lef} {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach macro $macros { read_lef $platform/lef/$macro.lef }
        foreach {lef lib} $blocks { read_lef $lef }
    }
    read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros { read_liberty $platform/lib/${macro}_$arrays.lib }
    foreach {lef lib} $blocks { read_liberty [string map [list CORNER $corner] $lib] }
}

# Routing tracks
# Metal1 to Metal5 get the cells' own grid (0.48 um across, 0.42 um up) in place of the
# platform's, which misses the pins and slows the router.
proc make_ela_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# Wire parasitics for estimates
proc set_ela_wire_rc {} {
    global platform
    source $platform/setRC.tcl
}

# Supply nets
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Database and DEF of a stage
proc save_stage {name} {
    global build
    write_db  $build/$name.odb
    write_def $build/$name.def
}

# Instances by name pattern
proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc sort_by_name {insts} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Registers at macro pins
# Each register wired straight to a pin of the macro is set in the rows just below the macro,
# as near its pin as the row allows, and held FIRM through global placement. The macro's pin
# edge is its bottom edge, and rows are filled from the macro down. Read data registers go
# first, since the read path binds and the input registers have half a period to spare.
proc place_pin_registers {macro halo row_count} {
    set block [ord::get_db_block]
    set box [$macro getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    # Rows below the macro, nearest first
    set rows {}
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {$y + $row_height <= [$box yMin] - [dbu $halo] && $y + $row_height > [$box yMin] - [dbu $halo] - $row_count * $row_height} {
            lappend rows [list $y $row]
        }
    }
    set rows [lsort -integer -decreasing -index 0 $rows]

    # Registers by pin position
    set wanted {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 3} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
            if {[[$other getMTerm] getName] ni {D Q}} continue
            if {[dict exists $wanted $inst]} continue
            dict set wanted $inst [list [expr {[[$other getMTerm] getName] eq "D" ? 0 : 1}] $x]
        }
    }
    set order [lmap inst [dict keys $wanted] { list $inst {*}[dict get $wanted $inst] }]
    set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

    set ends [lrepeat [llength $rows] $left]
    set placed 0
    foreach item $order {
        lassign $item inst kind x
        set width [[$inst getMaster] getWidth]
        set origin [expr {$left + (($x - $width / 2 - $left) / $site_width) * $site_width}]
        for {set r 0} {$r < [llength $rows]} {incr r} {
            set start [expr {max($origin, [lindex $ends $r])}]
            if {$start + $width > $right} continue
            lassign [lindex $rows $r] y row
            $inst setOrient [$row getOrient]
            $inst setLocation $start $y
            $inst setPlacementStatus FIRM
            lset ends $r [expr {$start + $width}]
            incr placed
            break
        }
    }
    return [list $placed [dict size $wanted]]
}

proc release_pin_registers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}
