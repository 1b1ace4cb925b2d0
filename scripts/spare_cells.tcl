# ---------------------------------------------------------------
# spare_cells.tcl  Spare clusters of a routed level against the plan
# ---------------------------------------------------------------

source scripts/measure.tcl
source flow/scan.tcl
source flow/spares.tcl

# A level that sets spare_group_slack holds the groups' reach only for registers under that
# slack, at the slow corner on the sign-off parasitics where SPEF names them.
if {[info exists spare_group_slack]} {
    read_layout slow 1
} else {
    read_layout typ 0
}
set block [ord::get_db_block]

# Driver of a net, followed up through buffers
proc root_driver {net} {
    set net [buffer_root $net]
    set driver [net_driver $net]
    list $net [expr {$driver eq "" ? "" : [$driver getInst]}]
}

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    lassign [root_driver $net] root driver
    expr {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]}
}

# Clock port behind a clock pin through buffers and an even number of inverters, or "" where a
# clock gate or anything else lies on the way
proc ungated_clock {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

proc tied_high {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    lassign [root_driver $net] root driver
    expr {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_tiehi"}
}

# Spares by cluster, and the gate groups (g..)
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} continue
    dict lappend clusters $cluster $inst
}
if {![dict size $clusters]} { miss "no spare cells in the layout" }

# Plan's mixes
set plan_logic {}
foreach {master count} $spare_logic { dict set plan_logic $master $count }
set plan_group {}
if {[info exists spare_group_logic]} {
    foreach {master count} $spare_group_logic { dict set plan_group $master $count }
}

# Each cluster
set served [spare_served_registers]
set clock_ports {}
foreach item $served { dict set clock_ports [lindex $item 1] 1 }
set reset_nets {}
foreach item $served {
    set net [[[lindex $item 0] findITerm RESET_B] getNet]
    if {$net ne "NULL"} { dict set reset_nets "[lindex $item 1] [[buffer_root $net] getName]" 1 }
}
set scan_root [buffer_root [[$block findBTerm scan_en] getNet]]
set total_cells 0
set total_flops 0
set total_area 0.0
set kinds {}
set group_kinds {}
set groups 0
note [format "%-8s %16s %7s %-14s %6s %5s %s" cluster centre spread flops gates ties faults]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set cells [dict get $clusters $cluster]
    set group [regexp {^g\d+x\d+$} $cluster]
    if {$group} { incr groups }
    set logic {}
    set flops {}
    set ties 0
    set faults {}
    set xs {}
    set ys {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
        set total_area [expr {$total_area + [master_area $inst]}]
        incr total_cells
        if {[string match sg13g2_tie* $master]} {
            incr ties
            continue
        }
        if {[string match [regsub {_\d+$} $spare_flop_master _*] $master]} {
            set port [ungated_clock [$inst findITerm CLK]]
            if {$port eq "" || ![dict exists $clock_ports $port]} {
                lappend faults "[$inst getName] clock not on an ungated leaf of a served clock"
            }
            if {$group} { lappend faults "[$inst getName] flop in a gate group" }
            dict lappend flops $port $inst
            dict lappend kinds "flop $port" [list $x $y]
            incr total_flops
            if {![tied [$inst findITerm D]]} { lappend faults "[$inst getName] D not tied" }
            if {[buffer_root [[$inst findITerm SCE] getNet]] ne $scan_root} { lappend faults "[$inst getName] SCE not on scan_en" }
            set scd [[$inst findITerm SCD] getNet]
            if {$scd eq "NULL" || [tied [$inst findITerm SCD]]} { lappend faults "[$inst getName] SCD not in a chain" }
            set chained 0
            set used 0
            set pending [list [[$inst findITerm Q] getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]]} { set chained 1 }
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {$cell eq $inst || [$load isOutputSignal]} continue
                    if {[[$load getMTerm] getName] eq "SCD"} {
                        set chained 1
                    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)_} [[$cell getMaster] getName]]} {
                        foreach out [$cell getITerms] { if {[$out isOutputSignal]} { lappend pending [$out getNet] } }
                    } else {
                        set used 1
                    }
                }
            }
            if {!$chained} { lappend faults "[$inst getName] Q not in a chain" }
            if {$used} { lappend faults "[$inst getName] Q drives logic" }
            set reset [buffer_root [[$inst findITerm RESET_B] getNet]]
            if {![tied_high [$inst findITerm RESET_B]] && ![dict exists $reset_nets "$port [$reset getName]"]} {
                lappend faults "[$inst getName] reset neither tied high nor a reset of its domain"
            }
            continue
        }
        dict incr logic $master
        if {$group} {
            dict lappend group_kinds $master [list $x $y]
        } else {
            dict lappend kinds $master [list $x $y]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![tied $iterm]} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] not tied" }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                lappend faults "[$inst getName] output not open"
            }
        }
    }

    # Mix against the plan
    set plan [expr {$group ? $plan_group : $plan_logic}]
    dict for {master count} $plan {
        set have [expr {[dict exists $logic $master] ? [dict get $logic $master] : 0}]
        if {$have != $count} { lappend faults "$have of $count $master" }
    }
    dict for {master count} $logic {
        if {![dict exists $plan $master]} { lappend faults "$count $master not in the plan" }
    }
    dict for {port list} $flops {
        if {[llength $list] != $spare_flops} { lappend faults "[llength $list] flops on $port, plan $spare_flops" }
    }
    if {!$group} {
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set domains {}
        foreach item $served {
            lassign $item register port x y
            if {abs($x - $cx) + abs($y - $cy) <= $spare_reach} { dict set domains $port 1 }
        }
        foreach port [dict keys $domains] {
            if {![dict exists $flops $port]} { lappend faults "no flop on $port, which registers in reach use" }
        }
    }

    # Extent
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set spread [expr {($x1 - $x0) + ($y1 - $y0)}]
    set flop_text [join [lmap port [lsort [dict keys $flops]] { format %s:%d $port [llength [dict get $flops $port]] }] ,]
    note [format "%-8s %7.1f %7.1f %7.1f %-14s %6d %5d %s" $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
        $spread $flop_text [tcl::mathop::+ 0 {*}[dict values $logic]] $ties [llength $faults]]
    foreach fault $faults { miss "cluster $cluster: $fault" }
}

# Reach
# Every served register must have, within spare_reach, a spare flop on its clock and a spare of
# each kind of the clusters' mix, and a gate of each kind of the groups' mix within
# spare_group_reach of its group's grid point and the 80 um round that point in which the flow
# finds the gates free sites.
set group_limit [expr {[info exists spare_group_reach] ? $spare_group_reach + 80.0 : 0.0}]
proc nearest {points x y} {
    set best Inf
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

set worst 0.0
set worst_group 0.0
set short 0
set limited 0
foreach item $served {
    lassign $item inst port x y
    set faults {}
    set group_reach 1
    if {[info exists spare_group_slack]} {
        set pin [sta::find_pin "[$inst getName]/D"]
        set slack [expr {$pin eq "NULL" || $pin eq "" ? "INF" : [get_property $pin slack_max]}]
        set group_reach [expr {$slack ne "INF" && $slack < $spare_group_slack}]
        incr limited $group_reach
    }
    set far 0.0
    foreach kind [concat [list "flop $port"] [dict keys $plan_logic]] {
        set distance [nearest [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}] $x $y]
        if {$distance > $far} { set far $distance }
        if {$distance > $spare_reach} { lappend faults "no $kind within $spare_reach um" }
    }
    if {$far > $worst} { set worst $far }
    set far 0.0
    foreach kind [expr {$group_reach ? [dict keys $plan_group] : {}}] {
        set distance [nearest [expr {[dict exists $group_kinds $kind] ? [dict get $group_kinds $kind] : {}}] $x $y]
        if {$distance > $far} { set far $distance }
        if {$distance > $group_limit} { lappend faults "no group $kind within $group_limit um" }
    }
    if {$far > $worst_group} { set worst_group $far }
    if {[llength $faults]} {
        incr short
        if {$short <= 10} { miss "[$inst getName] out of reach: [join $faults {, }]" }
    }
}
if {$short > 10} { miss "[expr {$short - 10}] more registers out of reach" }

# Totals
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} { set cell_area [expr {$cell_area + [master_area $inst]}] }
}
figure spare_clusters_$level [expr {[dict size $clusters] - $groups}]
figure spare_groups_$level $groups
figure spare_cells_$level $total_cells
figure spare_flops_$level $total_flops
figure spare_area_${level}_um2 [format %.1f $total_area]
figure spare_share_${level}_pct [format %.3f [expr {100.0 * $total_area / $cell_area}]]
figure served_registers_$level [llength $served]
if {[info exists spare_group_slack]} { figure group_served_registers_$level $limited }
figure spare_worst_reach_${level}_um [format %.1f $worst]
figure spare_worst_group_reach_${level}_um [format %.1f $worst_group]
finish spare_cells
