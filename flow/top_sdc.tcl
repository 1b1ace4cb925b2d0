# ---------------------------------------------------------------
# top_sdc.tcl  Top constraints as plain SDC for the chip
# ---------------------------------------------------------------

source flow/common.tcl
source flow/ela_top/setup.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set views  $build/views
set sdc    $views/ela_top_${mode}_$corner.sdc
file mkdir $views
read_views $corner $macros $blocks 0
read_db $build/6_final.odb

# Constraints on the routed top
set ::clock_tree_built 1
read_sdc constraints/ela_top_$mode.sdc
set_propagated_clock [all_clocks]
set spef $build/[expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]
read_spef $spef

# Mean clock arrivals
# The register beside each mean is the one that the project's constraints count from.
set means {}
set references {}
foreach clock {clk dbg_clk} {
    dict set means $clock [format %.4f [mean_clock_arrival $clock]]
    set pin [lindex [at_mean_arrival $clock] 3]
    dict set references $clock [format "%-9.4f %-9.4f %s" [get_property $pin arrival_min_rise] \
                                    [get_property $pin arrival_max_rise] [get_full_name $pin]]
    utl::report "Mean arrival of $clock at $corner: [dict get $means $clock] ns"
}

# Port budgets as numbers
# The timer writes each budget against a reference register inside the block, which a chip
# that reads the block's Liberty model cannot name. Each delay is moved by the mean arrival
# of its clock instead. Inputs arrive that much later, and outputs are required that much
# later, so an output delay falls by it.
write_sdc -digits 4 $sdc.written
set in [open $sdc.written]
set out [open $sdc w]
puts $out "# ela_top_${mode}_$corner.sdc: flow/top_sdc.tcl, from constraints/ela_top_$mode.sdc"
puts $out "# on $build/6_final.odb with $spef"
puts $out "# Port delays count from the clock edge at the port. Each holds its budget plus the mean"
puts $out "# clock arrival at the block's registers, $corner corner. The project's constraints count"
puts $out "# from the register nearest the mean instead, whose early and late arrivals are given."
puts $out [format "#   %-8s %-9s %-9s %-9s %s" clock "mean ns" "early ns" "late ns" register]
dict for {clock mean} $means {
    puts $out [format "#   %-8s %-9s %s" $clock $mean [dict get $references $clock]]
}
set moved 0
while {[gets $in line] >= 0} {
    if {[regexp {^current_design } $line]} continue
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line \
             -> kind value middle rest]} {
        if {![regexp -- {-clock \[get_clocks \{(\S+)\}\]} $middle -> clock] || ![dict exists $means $clock]} {
            utl::error FLOW 60 "no mean arrival for: $line"
        }
        set sign [expr {$kind eq "input" ? 1 : -1}]
        set line [format "set_%s_delay %.4f %s%s" $kind [expr {$value + $sign * [dict get $means $clock]}] $middle $rest]
        incr moved
    }
    if {[string match *get_pins* $line] || [string match *reference_pin* $line]} {
        utl::error FLOW 61 "a line names a pin inside the block: $line"
    }
    puts $out $line
}
close $in
close $out
file delete $sdc.written
utl::report "Port delays moved by the mean arrival: $moved"
