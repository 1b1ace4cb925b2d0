# ---------------------------------------------------------------
# chip_sdc.tcl  Plain-number constraints of a level for the chip
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set views  $build/views
set sdc    $views/${level}_${mode}_$corner.sdc
set resolved_folder $build/resolved
set resolved $resolved_folder/${level}_${mode}_$corner.sdc
file mkdir $views $resolved_folder
read_views $corner $macros $blocks 0
read_db $build/6_final.odb

# Project constraints on the routed level
# The parasitics are read first, so that the budget helper picks its reference register on
# the routed wires, as sign-off reads them. They are read again after the SDC because a load
# set after them is timed wrongly until then.
set spef $build/[expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Constraints as resolved
# Kept for the budget check, which times the flat netlists under them.
write_sdc -digits 4 $resolved

# Reference registers
set references {}
set in [open $resolved]
while {[gets $in line] >= 0} {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
              $line -> kind clock name]} continue
    if {[dict exists $references $clock] && [dict get $references $clock] ne $name} {
        utl::error FLOW 62 "$clock has two reference registers: [dict get $references $clock] and $name"
    }
    dict set references $clock $name
}
close $in

set arrivals {}
dict for {clock name} $references {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    dict set arrivals $clock [list $early $late]
    utl::report [format "Reference of %s at %s: %s, early %.4f ns, late %.4f ns" $clock $corner $name $early $late]
}

# Port delays as numbers
# A delay with a reference pin counts from the register's clock arrival. The timer takes the
# late arrival for an input's -max and the early one for its -min, and for an output the
# early arrival in the setup check and the late one in the hold check. Each delay is moved by
# that arrival, so that it counts from the clock edge at the port.
set in [open $resolved]
set out [open $sdc w]
puts $out "# ${level}_${mode}_$corner.sdc: flow/chip_sdc.tcl, from constraints/${level}_$mode.sdc"
puts $out "# on $build/6_final.odb with $spef"
puts $out "# Port delays count from the clock edge at the port. Each is the project's budget moved"
puts $out "# by the clock arrival of the reference register below, $corner corner: an input's -max by"
puts $out "# the late arrival and its -min by the early one, an output's -max by the early arrival and"
puts $out "# its -min by the late one."
puts $out [format "#   %-8s %-9s %-9s %s" clock "early ns" "late ns" register]
foreach clock [lsort [dict keys $arrivals]] {
    puts $out [format "#   %-8s %-9.4f %-9.4f %s" $clock {*}[dict get $arrivals $clock] [dict get $references $clock]]
}
set moved 0
while {[gets $in line] >= 0} {
    if {[regexp {^current_design } $line]} continue
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line \
             -> kind value middle rest]} {
        regexp -- {-clock \[get_clocks \{(\S+)\}\]} $middle -> clock
        lassign [dict get $arrivals $clock] early late
        set side [expr {[string match "* -max*" $middle] ? "max" : "min"}]
        set shift [dict get [list input,max $late input,min $early output,max [expr {-$early}] output,min [expr {-$late}]] \
                       $kind,$side]
        set line [format "set_%s_delay %.4f %s%s" $kind [expr {$value + $shift}] $middle $rest]
        incr moved
    }
    if {[string match *get_pins* $line] || [string match *reference_pin* $line]} {
        utl::error FLOW 61 "a line names a pin inside the block: $line"
    }
    puts $out $line
}
close $in
close $out
utl::report "Port delays moved by their reference arrival: $moved"
