# ---------------------------------------------------------------
# probe_load.tcl  Load and slew at the top's probe ports
# ---------------------------------------------------------------

source scripts/measure.tcl

set corner [setting CORNER typ]
input_file SPEF
read_layout $corner

proc span {values format} {
    set values [lsort -real $values]
    format "$format to $format" [lindex $values 0] [lindex $values end]
}

foreach {edge pattern} {north probe_n* east probe_e*} {
    set totals {}
    set wires {}
    set pins {}
    set slews {}
    set first {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        with_output_to_variable text [list report_net -digits 5 $name]
        if {![regexp {Pin capacitance: ([0-9.]+)-([0-9.]+)} $text -> pin_low pin_high]
            || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
            miss "no capacitance for $name in report_net"
            continue
        }
        lappend pins $pin_high
        lappend wires $wire
        lappend totals [expr {$pin_high + $wire}]
        lappend slews [get_property $port slew_max]

        # First cells, leaving out antenna diodes
        foreach pin [get_pins -of_objects [get_nets $name]] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {![string match *antenna* $master]} { dict incr first $master }
        }
    }
    if {![llength $totals]} {
        miss "no $edge probe port measured"
        continue
    }
    figure ${edge}_probe_ports [llength $totals]
    figure ${edge}_probe_load_${corner}_pF [span $totals %.4f]
    figure ${edge}_probe_wire_${corner}_pF [span $wires %.4f]
    figure ${edge}_probe_pins_${corner}_pF [span $pins %.4f]
    figure ${edge}_probe_slew_${corner}_ns [span $slews %.3f]
    dict for {master count} $first { note "$edge probes: $count nets reach $master first" }
}
finish probe_load
