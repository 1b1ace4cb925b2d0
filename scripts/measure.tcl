# ---------------------------------------------------------------
# measure.tcl  Shared procs of the measurement scripts
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

# A trial can point the top at other slice views (VIEWS, a folder with the LEF and Liberty).
if {[setting VIEWS ""] ne ""} {
    set blocks [list $::env(VIEWS)/ela_slice.lef $::env(VIEWS)/ela_slice_CORNER.lib]
}

set failures 0

proc figure {name value} {
    puts [format "FIGURE %-34s %s" $name $value]
}

proc note {text} {
    puts "NOTE   $text"
}

proc miss {text} {
    global failures
    puts "FAIL   $text"
    incr failures
}

proc finish {check} {
    global failures
    if {$failures > 0} {
        puts "FAIL $check ($failures misses)"
        exit 1
    }
    puts "PASS $check"
    exit 0
}

# Input file from the environment, or a miss
proc input_file {name} {
    set path [setting $name ""]
    if {$path eq "" || ![file exists $path]} {
        miss "no $name ([expr {$path eq "" ? "not given" : $path}])"
        finish [file rootname [file tail [info script]]]
    }
    return $path
}

# File of one corner
# CORNER in a name stands for the short corner (slow) or, failing that, the Liberty corner
# (slow_1p08V_125C). At the typical corner a name without _CORNER is tried last, since the flow
# writes its nominal parasitics as final.spef. Returns "" where none exists.
proc corner_file {template corner} {
    if {$template eq ""} { return "" }
    set full [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set paths [lmap name [list $corner $full] { string map [list CORNER $name] $template }]
    if {$corner eq "typ"} { lappend paths [string map {_CORNER ""} $template] }
    foreach path $paths {
        if {[file exists $path]} { return $path }
    }
    return ""
}

# Layout of one corner
# Extracted parasitics are read where SPEF names a file (CORNER in the name is replaced),
# else the wires are estimated from the placement and the figures say so.
proc read_layout {corner {timed 1}} {
    global macros blocks sdc_file
    read_views $corner $macros $blocks
    read_def [input_file DEF]
    if {!$timed} return
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set spef [corner_file [setting SPEF ""] $corner]
    if {$spef ne ""} {
        read_spef $spef
        note "parasitics from $spef"
    } else {
        set_ela_wire_rc $corner
        estimate_parasitics -placement
        note "parasitics estimated from the placement"
    }
}

# Clock sinks
# Walks from a net through every cell whose output carries a clock, and returns the input
# pins where the clock stops: registers, macros and partition pins.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        # A cell with no output (an antenna diode) takes no clock.
        if {![[$inst getMaster] isBlock] &&
            ![llength [lmap mterm [[$inst getMaster] getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? 1 : [continue]} }]]} continue
        set next {}
        if {![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[llength [get_property [sta::find_pin [$output getName]] clocks]] > 0} {
                    lappend next [$output getNet]
                }
            }
        }
        if {[llength $next] == 0} { lappend sinks $iterm }
        foreach other $next { lappend sinks {*}[clock_sinks $other] }
    }
    return $sinks
}

# Latency of a clock pin
# A register behind an inverter takes the falling edge, half a period on, so each pin counts
# the earlier of its two edges. Early takes the min arrivals.
proc clock_latency {iterm {early 0}} {
    set pin [sta::find_pin [$iterm getName]]
    set kind [expr {$early ? "min" : "max"}]
    expr {min([get_property $pin arrival_${kind}_rise], [get_property $pin arrival_${kind}_fall])}
}

proc clock_slew {iterm} {
    get_property [sta::find_pin [$iterm getName]] slew_max_rise
}

# Slice latency from its timing view
# The clock pin's min or max_clock_tree_path (positive unate, rising), tabled by the edge at
# the pin and read at the given slew.
proc view_latency {lib_name pin_name kind slew} {
    set file [open $lib_name]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { set start [string first "pin($pin_name)" $text] }
    if {$start < 0} { return "" }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set pin_text [string range $text $start $end]
    foreach group [lrange [split [string map {"timing()" \x01} $pin_text] \x01] 1 end] {
        if {![string match "*${kind}_clock_tree_path*" $group] || ![string match "*positive_unate*" $group]} continue
        if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $group -> template values]} continue
        set values [split [string map {" " ""} $values] ,]
        if {[llength $values] == 1} { return [lindex $values 0] }
        regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
        set index [split [string map {" " ""} $index] ,]
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
        lassign [lrange $index [expr {$i - 1}] $i] x0 x1
        lassign [lrange $values [expr {$i - 1}] $i] y0 y1
        return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return ""
}

# Slices and their clock pins
proc slice_taps {clock} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster ela_slice]
    set slices {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} { lappend slices $inst }
    }
    set taps {}
    foreach inst [sort_by_name $slices] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
            set clocks [get_property [sta::find_pin [$iterm getName]] clocks]
            if {[lsearch -exact [lmap c $clocks {get_full_name $c}] $clock] >= 0} { lappend taps $iterm }
        }
    }
    return $taps
}

proc slice_name {iterm} {
    string map {\\ {} [ {} ] {} . _} [[$iterm getInst] getName]
}

proc master_area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
