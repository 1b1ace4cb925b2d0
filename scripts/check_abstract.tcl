# ---------------------------------------------------------------
# check_abstract.tcl  Top LEF pins against the routed DEF
# ---------------------------------------------------------------

source scripts/measure.tcl

# Layout and abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $platform/lef/$macro.lef }
foreach {lef lib} $blocks { read_lef $lef }
read_def [input_file DEF]
set abstract [input_file LEF]
read_lef $abstract
note "abstract $abstract against [setting DEF {}]"

set block  [ord::get_db_block]
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster ela_top]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    miss "no macro ela_top in $abstract"
    finish check_abstract
}

# Outline
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} { miss "die does not start at the origin" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    miss [format "size %.3f x %.3f against the die's %.3f x %.3f" [microns [$master getWidth]] \
              [microns [$master getHeight]] [microns [$die dx]] [microns [$die dy]]]
}

# Pins
proc box_text {layer box} {
    format "%s %d %d %d %d" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set def_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes [box_text [[$box getTechLayer] getName] $box] }
    }
    dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes [box_text [[$box getTechLayer] getName] $box] }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

set matched 0
dict for {name item} $def_pins {
    if {![dict exists $lef_pins $name]} {
        miss "pin $name is in the DEF, not in the abstract"
        continue
    }
    lassign $item direction use shapes
    lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
    if {$direction ne $lef_direction || $use ne $lef_use} {
        miss "pin $name is $lef_direction $lef_use in the abstract, $direction $use in the DEF"
    } elseif {$shapes ne $lef_shapes} {
        miss "pin $name shapes differ: abstract [lrange $lef_shapes 0 1], DEF [lrange $shapes 0 1]"
    } else {
        incr matched
    }
}
dict for {name item} $lef_pins {
    if {![dict exists $def_pins $name]} { miss "pin $name is in the abstract, not in the DEF" }
}
figure pins_def [dict size $def_pins]
figure pins_matched $matched
foreach supply {VDD VSS} {
    if {[dict exists $lef_pins $supply]} {
        set layers [lsort -unique [lmap shape [lindex [dict get $lef_pins $supply] 2] { lindex $shape 0 }]]
        figure ${supply}_shapes [llength [lindex [dict get $lef_pins $supply] 2]]
        if {$layers ne "TopMetal2"} { miss "$supply pin on $layers, not TopMetal2 alone" }
    } else {
        miss "no $supply pin"
    }
}

# Obstructions
set covered {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
        lappend covered [$layer getName]
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer ni $covered} { miss "$layer obstruction does not cover the die" }
}
figure closed_layers [llength [lsort -unique $covered]]

finish check_abstract
