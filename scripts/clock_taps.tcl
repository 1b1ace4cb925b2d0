# ---------------------------------------------------------------
# clock_taps.tcl  Capture clock arrival at the four slice taps
# ---------------------------------------------------------------

source scripts/measure.tcl

set corner [setting CORNER slow]
set limit  0.150
read_layout $corner

set taps [slice_taps clk]
if {[llength $taps] != 4} {
    miss "found [llength $taps] slice clock pins on clk, not 4"
    finish clock_taps
}

set arrivals {}
foreach tap $taps {
    set arrival [clock_latency $tap]
    lappend arrivals $arrival
    figure tap_[slice_name $tap]_${corner}_ns [format %.3f $arrival]
}
set arrivals [lsort -real $arrivals]
set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
figure tap_spread_${corner}_ps [format %.0f [expr {1000 * $spread}]]

# An ideal clock reaches every tap at 0 and would pass the spread.
if {[lindex $arrivals end] <= 0.0} {
    miss "no clock tree: every tap at [lindex $arrivals end] ns"
}
if {$spread > $limit} {
    miss [format "tap arrivals spread %.0f ps at %s, limit %.0f ps" [expr {1000 * $spread}] $corner [expr {1000 * $limit}]]
}
finish clock_taps
