# ---------------------------------------------------------------
# clock_insertion_skew.tcl  Capture clock insertion and skew, both levels
# ---------------------------------------------------------------

source scripts/measure.tcl

set corner          [setting CORNER slow]
set insertion_limit 5.1
set skew_limit      0.7
read_layout $corner

# Sinks of the top
set block [ord::get_db_block]
set port  [lindex [get_property [get_clocks clk] sources] 0]
set root  [[$block findBTerm [get_full_name $port]] getNet]
set taps  [slice_taps clk]
set latencies {}
foreach sink [clock_sinks $root] {
    if {[lsearch -exact $taps $sink] >= 0} continue
    lappend latencies [clock_latency $sink]
}
set latencies [lsort -real $latencies]
figure top_sinks_$corner [llength $latencies]
figure top_latency_min_${corner}_ns [format %.3f [lindex $latencies 0]]
figure top_latency_max_${corner}_ns [format %.3f [lindex $latencies end]]

# Sinks inside the slices
# The slices count by their timing view: each tap's arrival plus the view's min and max
# clock tree path at the tap's edge, which bound the slice's registers.
set lib [string map [list CORNER $corner] [lindex $blocks 1]]
note "slice registers from the clock tree paths of [file tail $lib]"
foreach tap $taps {
    set pin  [[$tap getMTerm] getName]
    set slew [clock_slew $tap]
    set low  [view_latency $lib $pin min $slew]
    set high [view_latency $lib $pin max $slew]
    if {$low eq "" || $high eq ""} {
        miss "no clock tree path for $pin in $lib"
        finish clock_insertion_skew
    }
    set arrival [clock_latency $tap]
    lappend latencies [expr {$arrival + $low}] [expr {$arrival + $high}]
    figure slice_[slice_name $tap]_${corner}_ns [format "%.3f to %.3f" [expr {$arrival + $low}] [expr {$arrival + $high}]]
}
set latencies [lsort -real $latencies]
set insertion [lindex $latencies end]
set skew [expr {$insertion - [lindex $latencies 0]}]
figure insertion_${corner}_ns [format %.3f $insertion]
figure skew_${corner}_ns [format %.3f $skew]

if {$insertion <= 0.0} {
    miss "no clock tree: largest insertion $insertion ns"
}
if {$insertion > $insertion_limit} {
    miss [format "insertion %.3f ns at %s, limit %.1f ns" $insertion $corner $insertion_limit]
}
if {$skew > $skew_limit} {
    miss [format "skew %.3f ns at %s, limit %.1f ns" $skew $corner $skew_limit]
}
finish clock_insertion_skew
