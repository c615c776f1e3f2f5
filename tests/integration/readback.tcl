# Top-level read-back of the hand-off views

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Print one item and count it
set items 0
set failures 0
proc report {ok item detail} {
    incr ::items
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# Stop with a failed item
proc give_up {item detail} {
    report 0 $item $detail
    puts "FAIL: $::failures of $::items items"
    exit 1
}

# Convert database units to microns
proc um {dbu} {
    return [format %.3f [expr {double($dbu) / $::dbu}]]
}

# Test two boxes for a shared area
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# Test two boxes for a shared point, edges included
proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0}]
}

# Move a box by an offset
proc shifted {box dx dy} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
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

# Fold bus bits into ranges, as in pix_tdata[0:63]
proc folded {names} {
    set buses {}
    set singles {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            lappend singles $name
        }
    }
    set found {}
    dict for {bus bits} $buses {
        set bits [lsort -integer $bits]
        set runs {}
        set first [lindex $bits 0]
        set last $first
        foreach bit [concat [lrange $bits 1 end] {{}}] {
            if {$bit ne "" && $bit == $last + 1} {
                set last $bit
                continue
            }
            lappend runs [expr {$first == $last ? $first : "$first:$last"}]
            set first $bit
            set last $bit
        }
        lappend found "$bus\[[join $runs ,]\]"
    }
    return [lsort -dictionary [concat $found $singles]]
}

# Give the verdict and stop
proc finish {} {
    if {$::failures} {
        puts "FAIL: $::failures of $::items items"
        exit 1
    }
    puts "PASS: $::items items"
    exit 0
}

# Evaluate a one-axis table at a load, straight on past its ends
proc at_load {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Read a timing view's library name, first line, arcs and pin capacitances
# Every line of the view must be a group, an attribute or a closing brace.
proc read_view {item file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set stack {}
    set unparsed {}
    set library ""
    set arcs {}
    set pin_caps {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
            continue
        }
        if {[regexp {^(\w+)\s*\((.*)\)\s*\{$} $line -> group argument]} {
            lappend stack [list $group [string trim $argument {" }]]
            if {$group eq "library"} {
                set library [lindex $stack end 1]
            } elseif {$group eq "timing"} {
                set arc [dict create]
            }
        } elseif {$line eq "\}"} {
            set closed [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[lindex $closed 0] eq "timing" && [lindex $stack end 0] eq "pin"} {
                dict set arc pin [lindex $stack end 1]
                lappend arcs $arc
            }
        } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> attribute value]} {
            set context [lindex $stack end 0]
            if {$context eq "timing" && $attribute in {related_pin timing_type}} {
                dict set arc $attribute $value
            } elseif {$context eq "pin" && $attribute eq "capacitance"} {
                dict set pin_caps [lindex $stack end 1] $value
            }
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
            set context [lindex $stack end 0]
            if {[lindex $stack end-1 0] eq "timing" && $attribute in {index_1 values}} {
                dict set arc $context $attribute [lmap item [split [string map {\" ""} $value] ,] {string trim $item}]
            }
        } else {
            lappend unparsed $number
        }
    }
    if {[llength $unparsed] || [llength $stack]} {
        give_up $item "[llength $unparsed] lines of $file not parsed[some $unparsed][expr {[llength $stack] ? ", unbalanced braces" : ""}]"
    }
    return [list $library [lindex $lines 0] $arcs $pin_caps]
}

# Read the flat netlist's port timing
proc read_flat {item file} {
    set handle [open $file]
    set flat {}
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 6 || ![string is double -strict [lindex $line 4]]} {
            close $handle
            give_up $item "unparsed line in $file: $line"
        }
        lassign $line kind port clock edge value load
        dict set flat [list $kind $port $clock $edge] [list $value $load]
    }
    close $handle
    return $flat
}

# Compare one corner's timing view with the flat netlist
proc compare_corner {corner view table} {
    puts "---- $corner timing view $view"
    set missing [lmap file [list $view $table] {expr {[file readable $file] ? [continue] : $file}}]
    if {[llength $missing]} {
        give_up "$corner files" "[llength $missing] files can't be read[some $missing]"
    }

    # Check that the view names its own corner
    lassign [read_view "$corner view" $view] library first_line arcs pin_caps
    set flat [read_flat "$corner flat" $table]
    set named [expr {$library eq "venc_$corner" && [string match "*at the $corner corner*" $first_line]}]
    report $named "$corner view" "library $library, first line \"$first_line\", [llength $arcs] arcs"

    # Pair every setup, hold and clock-to-output arc of the view with the flat netlist
    # A clock-to-output table is read at the constraints' load plus the port's own capacitance, which
    # is the load that its driver saw in the flat session. The table already holds that load once,
    # so these arcs read high by the delay of the load. The clock pins' insertion delay arcs are
    # not compared, and an arc of any other type fails the coverage.
    set compared {}
    set missing {}
    set differences {}
    foreach arc $arcs {
        set pin [dict get $arc pin]
        set type [dict get $arc timing_type]
        switch -- $type {
            setup_rising {
                set pairs {rise rise_constraint fall fall_constraint}
                set kind setup
            }
            hold_rising {
                set pairs {rise rise_constraint fall fall_constraint}
                set kind hold
            }
            rising_edge {
                set pairs {rise cell_rise fall cell_fall}
                set kind output
            }
            min_clock_tree_path - max_clock_tree_path {
                continue
            }
            default {
                lappend missing "$pin $type arc not compared"
                continue
            }
        }
        set clock [dict get $arc related_pin]
        foreach {edge table_name} $pairs {
            set key [list $kind $pin $clock $edge]
            if {![dict exists $arc $table_name values]} {
                lappend missing "$pin $table_name"
                continue
            }
            if {![dict exists $flat $key]} {
                lappend missing "$pin $kind $edge from $clock in the flat netlist"
                continue
            }
            lassign [dict get $flat $key] flat_value load
            if {$kind eq "output"} {
                set view_value [at_load [dict get $arc $table_name index_1] [dict get $arc $table_name values] \
                    [expr {$load + [dict get $pin_caps $pin]}]]
            } else {
                set view_value [lindex [dict get $arc $table_name values] 0]
            }
            set percent [expr {100.0 * ($view_value - $flat_value) / max(abs($flat_value), 1e-9)}]
            dict set compared $key 1
            lappend differences [list $kind $percent [expr {$view_value - $flat_value}] $pin $edge $clock $view_value $flat_value]
        }
    }
    dict for {key value} $flat {
        if {![dict exists $compared $key]} {
            lappend missing "[join $key { }] not in the view"
        }
    }

    # Allow the setup and clock-to-output arcs 5% either way
    foreach kind {setup output} {
        set rows [lmap row $differences {expr {[lindex $row 0] eq $kind ? $row : [continue]}}]
        set count [llength $rows]
        if {!$count} {
            report 0 "$corner $kind" "no arcs compared"
            continue
        }
        set percents [lsort -real [lmap row $rows {expr {abs([lindex $row 1])}}]]
        set bins {}
        foreach limit {0.01 0.1 1 5} {
            lappend bins "[llength [lmap value $percents {expr {$value <= $limit ? $value : [continue]}}]] within $limit%"
        }
        set over [llength [lmap value $percents {expr {$value > 5.0 ? $value : [continue]}}]]
        set by_percent [lsort -real -index 1 $rows]
        set by_difference [lsort -real -index 2 $rows]
        set range [format "%+.4f%% to %+.4f%%, %+.2f to %+.2f ps" [lindex $by_percent 0 1] [lindex $by_percent end 1] \
            [lindex $by_difference 0 2] [lindex $by_difference end 2]]
        set worst [lindex [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 1])}] {*}$row}]] 0]
        lassign $worst size kind percent difference pin edge clock view_value flat_value
        report [expr {$over == 0}] "$corner $kind" [format "%d arcs, %s, view less flat %s, worst %+.4f%% (%s %s from %s, view %.2f ps, flat %.2f ps), %d over 5%%" \
            $count [join $bins ", "] $range $percent $pin $edge $clock $view_value $flat_value $over]
    }

    # Allow the hold arcs no more than 5% or 3 ps below the flat netlist, whichever is larger
    # A hold requirement that is too small hides a hold miss at the top, while one that is too large
    # only costs the top some delay, so only the optimistic side fails. The 3 ps floor keeps the
    # rule from tightening to a fraction of a picosecond on the requirements near zero.
    set rows [lmap row $differences {expr {[lindex $row 0] eq "hold" ? $row : [continue]}}]
    set count [llength $rows]
    if {!$count} {
        report 0 "$corner hold" "no arcs compared"
    } else {
        set optimistic {}
        foreach row $rows {
            lassign $row kind percent difference pin edge clock view_value flat_value
            if {$difference < -max(0.05 * abs($flat_value), 3.0)} {
                lappend optimistic "$pin $edge"
            }
        }
        set sorted [lsort -real -index 2 $rows]
        set within [llength [lmap row $rows {expr {abs([lindex $row 2]) <= 0.01 ? $row : [continue]}}]]
        lassign [lindex $sorted 0] kind low_percent low_difference pin edge clock view_value flat_value
        set high_difference [lindex $sorted end 2]
        report [expr {![llength $optimistic]}] "$corner hold" [format "%d arcs, %d within 0.01 ps, view less flat %+.2f to %+.2f ps, lowest %+.4f%% (%s %s from %s, view %.2f ps, flat %.2f ps), %d optimistic beyond 5%% or 3 ps%s" \
            $count $within $low_difference $high_difference $low_percent $pin $edge $clock $view_value $flat_value [llength $optimistic] [some $optimistic]]
    }
    report [expr {![llength $missing]}] "$corner coverage" "[dict size $compared] arcs on both sides, [llength $missing] on one side only[some $missing]"
}

set platform [setting PLATFORM_DIR build/platform/asap7_m7]
set views [setting VENC_VIEWS build/flow/handoff/base]
set work [setting READBACK_WORK build/integration]
set flat_folder [setting READBACK_FLAT build/integration]
set checks [setting READBACK_CHECKS "placement timing"]
set corners [setting READBACK_CORNERS "SS TT FF"]
file mkdir $work
puts "---- read-back of $views"

# Compare the timing view of each corner
# READBACK_LIB_<corner> can name another file in place of the corner's view.
if {"timing" in $checks} {
    foreach corner $corners {
        compare_corner $corner [setting READBACK_LIB_$corner $views/venc_$corner.lib] $flat_folder/flat_$corner.txt
    }
}
if {"placement" ni $checks} {
    finish
}

# Placement of the block on the top's strap and row grid
set die_width [setting READBACK_DIE_WIDTH 400]
set die_height [setting READBACK_DIE_HEIGHT 320]
set strap_pitch [setting READBACK_STRAP_PITCH 12]
set column [setting READBACK_COLUMN 5]
set row [setting READBACK_ROW 192]
set shift [setting READBACK_SHIFT 0]

# Check the views and the platform
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set missing {}
foreach file [concat $tech_lef $cell_lefs [list $views/venc.lef $views/venc_SS.lib]] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    give_up views "[llength $missing] files can't be read[some $missing]"
}

# Read the platform and the abstract
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $views/venc.lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set master [$db findMaster venc]
if {$master eq "NULL" || $m7 eq "NULL"} {
    give_up abstract "no macro venc in venc.lef or no M7 in the technology"
}
set width [$master getWidth]
set height [$master getHeight]

# Collect the abstract's pin shapes
set signal_shapes {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$supply} {
                lappend supply_shapes [list $name [$layer getName] $box]
            } else {
                lappend signal_shapes [list $name [$layer getName] $box]
            }
        }
    }
}
set obstructions {}
foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    lappend obstructions [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
}
puts "abstract: [um $width] x [um $height] um, [llength $signal_shapes] signal pin shapes,\
    [llength $supply_shapes] supply pin shapes, [llength $obstructions] obstructions"

# Find the notch from the obstructions that reach the top and the right edge
set notch_x 0
set notch_y 0
foreach obstruction $obstructions {
    lassign [lindex $obstruction 1] x0 y0 x1 y1
    if {$y1 == $height && $x1 < $width} {
        set notch_x [expr {max($notch_x, $x1)}]
    }
    if {$x1 == $width && $y1 < $height} {
        set notch_y [expr {max($notch_y, $y1)}]
    }
}
if {$notch_x == 0 || $notch_y == 0} {
    give_up notch "the abstract's obstructions leave no notch at the upper right"
}
set notch_source "the abstract's obstructions"

# Take the notch from the outline view, if the views have one
# The outline view is new in the hand-off, so its absence is a note for now, or a failure with
# READBACK_REQUIRE_OUTLINE=1.
set outline_def $views/venc_outline.def
if {![file readable $outline_def]} {
    if {[setting READBACK_REQUIRE_OUTLINE 0]} {
        report 0 "outline view" "$outline_def can't be read"
    } else {
        puts "NOTE outline view   $outline_def is not in the views, so the notch comes from the abstract's obstructions"
    }
} else {
    set handle [open $outline_def]
    set text [read $handle]
    close $handle
    set problems {}
    if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> def_units]} {
        lappend problems "no UNITS DISTANCE line"
        set def_units $dbu
    }
    set scale [expr {double($dbu) / $def_units}]

    # Read the polygon and find its inner corner
    set corners {}
    if {[regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> points]} {
        foreach {x y} [regexp -all -inline {\-?\d+} $points] {
            lappend corners [list [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
        }
    }
    set inner {}
    foreach corner $corners {
        lassign $corner x y
        if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
            lappend inner $corner
        }
    }
    set xs [lmap corner $corners {lindex $corner 0}]
    set ys [lmap corner $corners {lindex $corner 1}]
    if {[llength $corners] != 6 || [llength $inner] != 1 || [list $width $height] in $corners} {
        lappend problems "DIEAREA is not an L with its notch at the upper right ([llength $corners] corners)"
    } elseif {[tcl::mathfunc::max {*}$xs] != $width || [tcl::mathfunc::max {*}$ys] != $height
              || [tcl::mathfunc::min {*}$xs] != 0 || [tcl::mathfunc::min {*}$ys] != 0} {
        lappend problems "DIEAREA's bounding box differs from the abstract's SIZE"
    } else {
        lassign [lindex $inner 0] def_x def_y
        if {$def_x != $notch_x || $def_y != $notch_y} {
            lappend problems "notch corner ([um $def_x], [um $def_y]) where the obstructions give ([um $notch_x], [um $notch_y])"
        }
        set notch_x $def_x
        set notch_y $def_y
        set notch_source "the outline view"
    }

    # Compare the outline view's signal pins with the abstract's
    set abstract_pins {}
    foreach shape $signal_shapes {
        lassign $shape name layer box
        dict set abstract_pins $name [list $layer $box]
    }
    set def_pins 0
    set mismatched {}
    if {![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> pins_text]} {
        lappend problems "no PINS section"
        set pins_text ""
    }
    foreach statement [split $pins_text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {USE\s+(POWER|GROUND)} $statement]} {
            continue
        }
        if {![regexp {^-\s+(\S+).*?\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)$} \
                $statement -> name layer lx0 ly0 lx1 ly1 px py orient] || $orient ne "N"} {
            lappend problems "unparsed pin: [string range $statement 0 60]"
            continue
        }
        incr def_pins
        set box [lmap value [list [expr {$px + $lx0}] [expr {$py + $ly0}] [expr {$px + $lx1}] [expr {$py + $ly1}]] {
            expr {round($value * $scale)}
        }]
        if {![dict exists $abstract_pins $name] || [dict get $abstract_pins $name] ne [list $layer $box]} {
            lappend mismatched $name
        }
    }
    if {$def_pins != [dict size $abstract_pins]} {
        lappend problems "$def_pins signal pins where the abstract has [dict size $abstract_pins]"
    }
    if {[llength $mismatched]} {
        lappend problems "[llength $mismatched] pins differ from the abstract[some $mismatched]"
    }
    report [expr {![llength $problems]}] "outline view" \
        "L of [um $width] x [um $height] um, $def_pins signal pins[some $problems]"
}

# Check the notch's share of the outline
set notch_width [expr {100.0 * ($width - $notch_x) / $width}]
set notch_height [expr {100.0 * ($height - $notch_y) / $height}]
report [expr {abs($notch_width - 40) <= 1 && abs($notch_height - 45) <= 1}] notch \
    [format "corner at (%s, %s) um from %s, %.1f%% of the width and %.1f%% of the height" \
        [um $notch_x] [um $notch_y] $notch_source $notch_width $notch_height]
set notch [list $notch_x $notch_y $width $height]
set notch_west [list $notch_x $notch_y $notch_x $height]
set notch_south [list $notch_x $notch_y $width $notch_y]

# Check that no obstruction enters the notch
set intruders {}
foreach obstruction $obstructions {
    lassign $obstruction layer box
    if {[overlaps $box $notch]} {
        lappend intruders "$layer ([join [lmap value $box {um $value}] { }])"
    }
}
report [expr {![llength $intruders]}] obstructions "[llength $obstructions] shapes, [llength $intruders] in the notch[some $intruders]"

# Sort the signal pins by edge and check each against the outline
set edges {}
set misplaced {}
foreach shape $signal_shapes {
    lassign $shape name layer box
    lassign $box x0 y0 x1 y1
    set inside [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $width && $y1 <= $height && ![overlaps $box $notch]}]
    if {!$inside} {
        lappend misplaced "$name outside the L"
        continue
    }
    if {[touches $box $notch_west] || [touches $box $notch_south]} {
        lappend misplaced "$name on a notch edge"
        continue
    }
    if {$x0 == 0} {
        set edge west
    } elseif {$y0 == 0} {
        set edge south
    } elseif {$x1 == $width} {
        set edge east
    } elseif {$y1 == $height} {
        set edge north
    } else {
        lappend misplaced "$name off the outer edges"
        continue
    }
    dict lappend edges "$edge $layer" $name
}
report [expr {![llength $misplaced]}] "pin edges" \
    "[llength $signal_shapes] signal pin shapes, [llength $misplaced] on a notch edge or off the outer edges[some $misplaced]"
foreach key [lsort [dict keys $edges]] {
    set names [lsort -unique [dict get $edges $key]]
    puts "  $key: [llength $names] pins, [join [folded $names] {, }]"
}

# Find the block's M7 strap grid from the supply pins
# The abstract also gives each strap a short pin at the edges, so only shapes taller than the pitch
# count as straps.
set pitch [expr {round($strap_pitch * $dbu)}]
set strap_offsets {}
set grid_problems {}
foreach net {VDD VSS} {
    set centers {}
    set widths {}
    foreach shape $supply_shapes {
        lassign $shape name layer box
        lassign $box x0 y0 x1 y1
        if {$name eq $net && $layer eq "M7" && $y1 - $y0 > $pitch} {
            lappend centers [expr {($x0 + $x1) / 2}]
            lappend widths [expr {$x1 - $x0}]
        }
    }
    set centers [lsort -integer -unique $centers]
    set widths [lsort -integer -unique $widths]
    if {![llength $centers]} {
        lappend grid_problems "no $net straps on M7"
        continue
    }
    set offset [expr {[lindex $centers 0] % $pitch}]
    set off_grid [llength [lmap center $centers {expr {($center - $offset) % $pitch ? $center : [continue]}}]]
    if {$off_grid} {
        lappend grid_problems "$off_grid $net straps off a [um $pitch] um pitch"
    }
    dict set strap_offsets $net $offset
    puts [format "  %s: %d straps on M7, centers at %s + %s k um, %s um wide" $net [llength $centers] \
        [um $offset] [um $pitch] [join [lmap value $widths {um $value}] ", "]]
}
report [expr {![llength $grid_problems]}] "strap grid" "pitch [um $pitch] um[some $grid_problems]"
if {[llength $grid_problems]} {
    give_up "strap grid" "the top's straps can't be set without the block's grid"
}

# Read the timing view as the top would
read_liberty $views/venc_SS.lib

# Write a top that holds the block alone
set top_netlist $work/readback_top.v
set handle [open $top_netlist w]
puts $handle "module readback_top ();\n  venc u_venc ();\nendmodule"
close $handle
read_verilog $top_netlist
link_design readback_top

# Make the top's die and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
set block [ord::get_db_block]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_y0 [lindex [$first_row getOrigin] 1]
foreach top_row [$block getRows] {
    set row_y0 [expr {min($row_y0, [lindex [$top_row getOrigin] 1])}]
}

# Place the block on the grid
# The origin is a whole number of strap pitches plus the difference between the top's strap offset
# and the block's, which is zero while the top takes the block's offsets.
set top_offsets $strap_offsets
set grid_offset [expr {([dict get $top_offsets VDD] - [dict get $strap_offsets VDD]) % $pitch}]
set origin_x [expr {$column * $pitch + $grid_offset + round($shift * $dbu)}]
set origin_y [expr {$row_y0 + $row * $row_height}]
set inst [$block findInst u_venc]
$inst setOrient R0
$inst setLocation $origin_x $origin_y
$inst setPlacementStatus FIRM
set die [$block getDieArea]
puts "top: [um [$die xMax]] x [um [$die yMax]] um die, u_venc at ([um $origin_x], [um $origin_y]),\
    column $column, row $row, shift $shift um"
set on_grid [expr {($origin_x - $grid_offset) % $pitch == 0 && ($origin_y - $row_y0) % $row_height == 0}]
set inside [expr {$origin_x >= 0 && $origin_y >= 0 && $origin_x + $width <= [$die xMax] && $origin_y + $height <= [$die yMax]}]
report [expr {$on_grid && $inside}] "placement grid" \
    [format "origin (%s, %s) um, x on %s k + %s um, y on the %s um rows from %s um%s" [um $origin_x] [um $origin_y] \
        [um $pitch] [um $grid_offset] [um $row_height] [um $row_y0] [expr {$inside ? "" : ", outside the die"}]]

# Keep the top's cells out of the notch, which the ISP statistics block takes
set notch_top [shifted $notch $origin_x $origin_y]
set blockage [odb::dbBlockage_create $block {*}$notch_top]
puts "top: placement blockage for the ISP statistics block at ([join [lmap value $notch_top {um $value}] {, }]) um"

# Lay the top's VDD/VSS pair on M7 every strap pitch at the block's offsets
# Each top strap takes 1.2 um of M7 track width. M7 takes no wire wider than 0.544 um, so the widest
# strap in that width is two such wires on a 0.64 um pitch, 1.184 um in all.
set wire_width 544
set wire_pitch 640
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set top_straps {}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    $supply setSpecial
    set wire [odb::dbSWire_create $supply ROUTED]
    set die_x1 [$die xMax]
    set die_y1 [$die yMax]
    for {set center [dict get $top_offsets $net]} {$center + $wire_pitch / 2 + $wire_width / 2 <= $die_x1} {incr center $pitch} {
        set wires {}
        foreach side {-1 1} {
            set middle [expr {$center + $side * $wire_pitch / 2}]
            set box [list [expr {$middle - $wire_width / 2}] 0 [expr {$middle + $wire_width / 2}] $die_y1]
            odb::dbSBox_create $wire $m7 {*}$box STRIPE
            lappend wires $box
        }
        lappend top_straps [list $net $center $wires]
    }
}
puts "top: [llength $top_straps] straps on M7, [um [expr {2 * $wire_width + $wire_pitch - $wire_width}]] um wide"

# Move the block's supply shapes and its outline into the top
set block_shapes {}
foreach shape $supply_shapes {
    lassign $shape name layer box
    if {$layer eq "M7"} {
        lappend block_shapes [list $name [shifted $box $origin_x $origin_y]]
    }
}
set outline [list [shifted [list 0 0 $width $notch_y] $origin_x $origin_y] \
    [shifted [list 0 $notch_y $notch_x $height] $origin_x $origin_y]]

# Check that every top strap over the block lands on a block strap of its own net only
set crossing 0
set missed {}
set shorted {}
foreach strap $top_straps {
    lassign $strap net center wires
    set over 0
    foreach box $wires {
        foreach part $outline {
            if {[overlaps $box $part]} {
                set over 1
            }
        }
    }
    if {!$over} {
        continue
    }
    incr crossing
    set same 0
    set other 0
    foreach box $wires {
        foreach shape $block_shapes {
            lassign $shape name block_box
            if {[overlaps $box $block_box]} {
                if {$name eq $net} {
                    incr same
                } else {
                    incr other
                }
            }
        }
    }
    set label "$net at [um $center]"
    if {$other} {
        lappend shorted "$label on block [expr {$net eq "VDD" ? "VSS" : "VDD"}]"
    }
    if {!$same} {
        lappend missed $label
    }
}
report [expr {$crossing > 0 && ![llength $missed] && ![llength $shorted]}] "top straps" \
    "$crossing cross the block, [llength $missed] meet no block strap of their net, [llength $shorted] land on the other net[some [concat $shorted $missed]]"

# Check that every block strap is met by a top strap of its net
set fed 0
set unfed {}
set straps 0
foreach shape $block_shapes {
    lassign $shape name block_box
    lassign $block_box x0 y0 x1 y1
    if {$y1 - $y0 <= $pitch} {
        continue
    }
    incr straps
    set met 0
    foreach strap $top_straps {
        lassign $strap net center wires
        foreach box $wires {
            if {$net eq $name && [overlaps $box $block_box]} {
                set met 1
            }
        }
    }
    if {$met} {
        incr fed
    } else {
        lappend unfed "$name at [um [expr {($x0 + $x1) / 2}]]"
    }
}
report [expr {$straps > 0 && $fed == $straps}] "block straps" "$fed of $straps met by a top strap of their net[some $unfed]"

finish
