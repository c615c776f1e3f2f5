# Floorplan and scan check

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Look up a variable of the flow, in the environment first and then in its config file
proc flow_setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    set config [setting FLOW_CONFIG flow/config.mk]
    if {![file readable $config]} {
        return ""
    }
    set value ""
    set handle [open $config]
    foreach line [split [read $handle] "\n"] {
        if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[?:\]?=\\s*(\\S.*?)\\s*$" $line -> found]} {
            set value $found
        }
    }
    close $handle
    return $value
}

# Print one item and count it
set items 0
set failures 0
proc report {ok item detail} {
    incr ::items
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# Convert database units to microns
proc um {dbu} {
    return [format %.2f [expr {double($dbu) / $::dbu}]]
}

# Test a box against a rectangle
proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}]
}

# Get an object's box as a list
proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Corners of a polygon as {x y} pairs, without the closing repeat of the first
proc corners {polygon} {
    set points [$polygon getPoints]
    set found {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend found [list [$point getX] [$point getY]]
    }
    if {[llength $found] > 1 && [lindex $found 0] eq [lindex $found end]} {
        set found [lrange $found 0 end-1]
    }
    return $found
}

# Name the first few offenders
proc some {names} {
    if {![llength $names]} {
        return ""
    }
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return ": [join $shown {, }]"
}

# Load the placed database
set odb_file [setting ODB_FILE build/flow/results/asap7_m7/venc/base/3_place.odb]
if {![file readable $odb_file]} {
    report 0 database "$odb_file can't be read"
    puts FAIL
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "---- $odb_file"

# Find the notch from the L's inner corner
set die [$block getDieAreaPolygon]
set die_box [$die getEnclosingRect]
set die_x0 [$die_box xMin]
set die_y0 [$die_box yMin]
set die_x1 [$die_box xMax]
set die_y1 [$die_box yMax]
set outline [corners $die]
set inner {}
foreach corner $outline {
    lassign $corner x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        lappend inner $corner
    }
}
set is_l [expr {[llength $outline] == 6 && [llength $inner] == 1 && [list $die_x1 $die_y1] ni $outline}]
if {!$is_l} {
    report 0 outline "the die is not an L with its notch at the upper right ([llength $outline] corners)"
    puts FAIL
    exit 1
}
lassign [lindex $inner 0] notch_x0 notch_y0
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set notch_width [expr {100.0 * ($die_x1 - $notch_x0) / $width}]
set notch_height [expr {100.0 * ($die_y1 - $notch_y0) / $height}]

# The notch edges fall on the row and track grid, so allow one percent of the outline either way.
set notch_ok [expr {abs($notch_width - 40) <= 1 && abs($notch_height - 45) <= 1}]
report $notch_ok outline [format "L of %s x %s um, notch %.1f%% of the width and %.1f%% of the height (40%% and 45%%)" \
    [um $width] [um $height] $notch_width $notch_height]

# Sort instances into macros, physical-only cells and logic cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend cells $inst
    }
}

# Check that every cell is placed
set unplaced {}
foreach inst $cells {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
report [expr {![llength $unplaced]}] placement "[llength $unplaced] of [llength $cells] cells unplaced[some $unplaced]"

# Measure the L's core
set core [$block getCoreAreaPolygon]
set area 0.0
set points [corners $core]
foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $first x0 y0
    lassign $second x1 y1
    set area [expr {$area + double($x0) * $y1 - double($x1) * $y0}]
}
set area [expr {abs($area) / 2}]
if {[$core isRect]} {
    set core_box [$core getEnclosingRect]
    set cut_x [expr {max(0, [$core_box xMax] - $notch_x0)}]
    set cut_y [expr {max(0, [$core_box yMax] - $notch_y0)}]
    set area [expr {$area - double($cut_x) * $cut_y}]
}
# Sum cell and macro areas
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $area}]

# Placement adds buffers and scan flops to the netlist that set the outline, so the band reaches
# further above the start target than below it.
set target 52.0
set below 4.0
set above 8.0
set utilization_ok [expr {$utilization >= $target - $below && $utilization <= $target + $above}]
report $utilization_ok utilization [format "%.1f%% of the L's core, cells and macros (start target %.0f%%, from %.0f%% to %.0f%%)" \
    $utilization $target [expr {$target - $below}] [expr {$target + $above}]]

# Look for instances in the notch
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_of $inst] $notch_x0 $notch_y0 $die_x1 $die_y1]} {
        lappend intruders [$inst getName]
    }
}
report [expr {![llength $intruders]}] notch "[llength $intruders] instances in the notch[some $intruders]"

# Check each macro's place, orientation and keep-out
# A macro without a halo of its own keeps cells out by the rows that the flow cuts around it.
set default_halo [list [flow_setting MACRO_ROWS_HALO_X] [flow_setting MACRO_ROWS_HALO_Y]]
set bad_place {}
set bad_orient {}
set keepouts {}
foreach macro $macros {
    set name [$macro getName]
    lassign [box_of $macro] x0 y0 x1 y1
    set inside [expr {$x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1}]
    if {![$macro isPlaced] || !$inside || [overlaps [list $x0 $y0 $x1 $y1] $notch_x0 $notch_y0 $die_x1 $die_y1]} {
        lappend bad_place $name
    }
    if {[$macro getOrient] ni {R0 MY}} {
        lappend bad_orient "$name [$macro getOrient]"
    }
    set halo [$macro getHalo]
    if {$halo ne "NULL"} {
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    } elseif {[string is double -strict [lindex $default_halo 0]] && [string is double -strict [lindex $default_halo 1]]} {
        lassign $default_halo halo_x halo_y
        set halo_x [expr {round($halo_x * $dbu)}]
        set halo_y [expr {round($halo_y * $dbu)}]
        set margins [list $halo_x $halo_y $halo_x $halo_y]
    } else {
        set margins {}
    }
    if {[llength $margins]} {
        lassign $margins left bottom right top
        lappend keepouts [list $name [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
    }
}
report [expr {[llength $macros] > 0 && ![llength $bad_place]}] "macro placement" \
    "[llength $macros] macros, [llength $bad_place] outside the L or unplaced[some $bad_place]"
report [expr {![llength $bad_orient]}] "macro orientation" "[llength $bad_orient] not R0 or MY[some $bad_orient]"

# Check the keep-outs against every standard cell
set crowded {}
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set box [box_of $inst]
    foreach keepout $keepouts {
        if {[overlaps $box {*}[lrange $keepout 1 4]]} {
            lappend crowded "[$inst getName] near [lindex $keepout 0]"
            break
        }
    }
}
if {[llength $keepouts] != [llength $macros]} {
    report 0 "macro keep-out" "no halo on the macros and no MACRO_ROWS_HALO_X and _Y in the flow's settings"
} else {
    report [expr {![llength $crowded]}] "macro keep-out" "[llength $crowded] cells inside a keep-out[some $crowded]"
}

# Sort the signal pins by edge
set west 0
set south 0
set pins_wrong {}
set pixel_wrong {}
set south_wrong {}
set pin_layers_wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    lassign [box_of $bterm] x0 y0 x1 y1
    if {![llength $bpins] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        set edge unplaced
    } elseif {$x0 <= $die_x0} {
        set edge west
    } elseif {$y0 <= $die_y0 && $x0 >= $notch_x0} {
        set edge south
    } else {
        set edge "at ([um $x0], [um $y0])"
    }
    if {$edge eq "west"} {
        incr west
    } elseif {$edge eq "south"} {
        incr south
    } else {
        lappend pins_wrong "$name $edge"
    }
    if {[string match pix_* $name] && $edge ne "west"} {
        lappend pixel_wrong $name
    }
    if {([string match bs_* $name] || [string match ahb_* $name] || $name eq "irq") && $edge ne "south"} {
        lappend south_wrong $name
    }
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
                lappend pin_layers_wrong "$name on [$layer getName]"
            }
        }
    }
}
report [expr {![llength $pins_wrong]}] "pin edges" \
    "$west west, $south south of the right arm, [llength $pins_wrong] elsewhere[some $pins_wrong]"
report [expr {![llength $pixel_wrong]}] "pixel pins" "[llength $pixel_wrong] off the west edge[some $pixel_wrong]"
report [expr {![llength $south_wrong]}] "bitstream, AHB pins" \
    "[llength $south_wrong] off the south edge of the right arm[some $south_wrong]"

# Check the routing layer settings
set min_layer [flow_setting MIN_ROUTING_LAYER]
set max_layer [flow_setting MAX_ROUTING_LAYER]
set layer_problems {}
foreach {name value limit} [list MIN_ROUTING_LAYER $min_layer min MAX_ROUTING_LAYER $max_layer max] {
    set layer [$tech findLayer $value]
    if {$layer eq "NULL"} {
        lappend layer_problems "$name '$value' is not a layer of the technology"
    } elseif {$limit eq "min" && [$layer getRoutingLevel] < 2} {
        lappend layer_problems "$name is $value"
    } elseif {$limit eq "max" && [$layer getRoutingLevel] > 7} {
        lappend layer_problems "$name is $value"
    }
}
if {[$block getMinRoutingLayer] > 0 && ([$block getMinRoutingLayer] < 2 || [$block getMaxRoutingLayer] > 7)} {
    lappend layer_problems "the database routes signals from level [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}
if {[$tech getRoutingLayerCount] > 7} {
    lappend layer_problems "the technology has [$tech getRoutingLayerCount] routing layers"
}
set layer_problems [concat $layer_problems $pin_layers_wrong]

# Walk the signal wires, if routed, and note every segment below M2 or above M7
set segments 0
set wires_wrong 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    set started 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set started 0
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
            if {$started || $op == $odb::dbWireDecoder_RECT} {
                incr segments
                set level [[$decoder getLayer] getRoutingLevel]
                if {$level < 2 || $level > 7} {
                    incr wires_wrong
                }
            }
            set started 1
        }
    }
}
if {$wires_wrong} {
    lappend layer_problems "$wires_wrong of $segments wire segments outside M2 to M7"
}
report [expr {![llength $layer_problems]}] "routing layers" \
    "signals from $min_layer to $max_layer, $segments wire segments[some $layer_problems]"

# Count SLVT cells
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
report [expr {$share <= 28.0}] "SLVT share" [format "%.1f%% (%d of %d cells), at most 28%%" $share $slvt [llength $cells]]

# Count flops without scan
set flops 0
set plain {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
        incr flops
        if {![string match SDF* $master]} {
            lappend plain [$inst getName]
        }
    }
}
set scan_flops [expr {$flops - [llength $plain]}]
report [expr {$flops > 0 && ![llength $plain]}] "scan flops" "$scan_flops of $flops flops are scan flops[some $plain]"

# Follow a chain through buffers, inverters and lockup latches from one net to the next SI pin or port
# Hold repair on the routed design put more than eight buffers on some scan hops, so the search goes
# 64 cells deep.
proc next_stage {net depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
        if {$depth < 64 && [regexp {^(BUF|INV|HB|DLL|DHL)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_stage [$output getNet] [expr {$depth + 1}]]
                    if {[llength $found]} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}

# Trace the eight chains
set lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set length 0
    set stage [next_stage [$port getNet] 0]
    while {[lindex $stage 0] eq "flop" && $length <= [llength $cells]} {
        incr length
        set output [[[lindex $stage 1] findITerm QN] getNet]
        if {$output eq "NULL"} {
            break
        }
        set stage [next_stage $output 0]
    }
    if {$stage ne [list port "scan_out\[$chain\]"]} {
        lappend broken "chain $chain stops after $length flops"
    }
    lappend lengths $length
}
set stitched [expr {[tcl::mathfunc::max 0 {*}$lengths] > 0}]
set expected [setting SCAN_STITCHED 0]
if {!$stitched} {
    report [expr {!$expected}] "scan chains" "not stitched yet"
} else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set chained [tcl::mathop::+ {*}$lengths]
    set balanced [expr {$longest - $shortest <= 0.05 * $longest}]
    report [expr {$balanced && ![llength $broken] && $chained == $scan_flops}] "scan chains" \
        "lengths [join $lengths " "], $chained of $scan_flops scan flops chained, within 5%: [expr {$balanced ? "yes" : "no"}][some $broken]"
}

# Give the verdict
if {$failures} {
    puts "FAIL: $failures of $items items"
    exit 1
}
puts "PASS: $items items"
