# Labeled layout picture

set items 0
set failures 0
proc report {ok item detail} {
    incr ::items
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc verdict {} {
    if {$::failures > 0} {
        puts "FAIL: $::failures of $::items items"
        exit 1
    }
    puts "PASS: $::items items"
}

# Load the database
foreach name {VENC_DB VENC_PICTURE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report 0 setting "$name is not set"
        verdict
    }
}
set database $::env(VENC_DB)
set picture $::env(VENC_PICTURE)
if {![file readable $database]} {
    report 0 database "$database can't be read"
    verdict
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "venc layout picture: $database"

# Find the notch
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    set corner [list [expr {double([[$points get $i] getX]) / $dbu}] [expr {double([[$points get $i] getY]) / $dbu}]]
    if {$corner ni $corners} {
        lappend corners $corner
    }
}
set inner {}
foreach corner $corners {
    lassign $corner x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        lappend inner $corner
    }
}
set is_l [expr {[llength $corners] == 6 && [llength $inner] == 1 && [list $die_x1 $die_y1] ni $corners}]
if {!$is_l} {
    report 0 notch "the die is not an L with its notch at the upper right ([llength $corners] corners)"
    verdict
}
lassign [lindex $inner 0] notch_x notch_y
report 1 notch [format "die %.1f x %.1f um, notch %.1f x %.1f um above (%.1f, %.1f)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {$die_x1 - $notch_x}] [expr {$die_y1 - $notch_y}] $notch_x $notch_y]

# Name the macros by their wrappers
set wrappers {u_tile0 u_tile1 u_tile2 u_tile3 u_echelon u_recon0 u_recon1 u_coefq0 u_coefq1}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set macros [lindex [split [$inst getName] .] end-1] [list [$inst getName] [$inst isPlaced] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
foreach wrapper $wrappers {
    if {![dict exists $macros $wrapper]} {
        report 0 $wrapper "no macro in u_encoder.$wrapper"
        continue
    }
    lassign [dict get $macros $wrapper] name placed x0 y0 x1 y1
    report $placed $wrapper [format "%s %.1f x %.1f um at (%.1f, %.1f)%s" $name \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 [expr {$placed ? "" : ", not placed"}]]
}
set unnamed {}
foreach wrapper [dict keys $macros] {
    if {$wrapper ni $wrappers} {
        lappend unnamed $wrapper
    }
}
report [expr {[llength $unnamed] == 0}] macros [string trim "[dict size $macros] in the block, [llength $unnamed] without a label $unnamed"]

# Find the pin spans
# The groups follow the pin placement, with the clock, reset and scan ports beside each bus.
set interfaces {
    pix_ west {scan_in* scan_en test_mode core_rst_n core_clk pix_*} {core_clk scan_in}
    bs_ south {bs_* scan_out*} {scan_out}
    ahb_ south {ahb_* irq fabric_rst_n fabric_clk} {fabric_clk irq}
}
set spans {}
set grouped 0
set signals 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
foreach {interface edge patterns notes} $interfaces {
    set low {}
    set high {}
    set count 0
    set astray 0
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        incr grouped
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {$edge eq "west"} {
                set on_edge [expr {[$box xMin] == [$die xMin]}]
                set along [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            } else {
                set on_edge [expr {[$box yMin] == [$die yMin]}]
                set along [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            }
            if {!$on_edge} {
                incr astray
            }
            set low [expr {$low eq "" ? $along : min($low, $along)}]
            set high [expr {$high eq "" ? $along : max($high, $along)}]
            incr count
        }
    }
    if {$count == 0} {
        report 0 $interface "no pins"
        continue
    }
    report [expr {$astray == 0}] $interface [format "%d pins on the %s edge from %.1f to %.1f um, %d off it" \
        $count $edge $low $high $astray]
    lappend spans $interface $edge $low $high $notes
}
report [expr {$grouped == $signals}] ports "$grouped of $signals signal ports in a labeled group"

# Stop on a bad database
if {$failures > 0} {
    verdict
}

# Frame the die with room for the pin markers and the edge labels
# The GUI leaves out instances under about a pixel, so at 600 pixels the cell area would be empty.
# Draw at three times the width and shrink the image afterwards instead.
set width 600
set scale 3
set frame_x0 [expr {$die_x0 - 36.0}]
set frame_y0 [expr {$die_y0 - 26.0}]
set frame_x1 [expr {$die_x1 + 6.0}]
set frame_y1 [expr {$die_y1 + 6.0}]
set pixels_per_um [expr {double($width) / ($frame_x1 - $frame_x0)}]
set line [expr {16.0 / $pixels_per_um}]

# Keep the labels clear of the pin markers, which the GUI draws out to 2% of the longer die side
set marker [expr {0.02 * max($die_x1 - $die_x0, $die_y1 - $die_y0) + 1.0}]

# Place the labels
# Sizes are in points of the final image.
set labels {}
set notch_center_x [expr {($notch_x + $die_x1) / 2}]
set notch_center_y [expr {($notch_y + $die_y1) / 2}]
lappend labels [list $notch_center_x [expr {$notch_center_y + $line / 2}] notch center white 11]
lappend labels [list $notch_center_x [expr {$notch_center_y - $line / 2}] \
    [format "%.1f x %.1f um" [expr {$die_x1 - $notch_x}] [expr {$die_y1 - $notch_y}]] center #c0c0c0 8]
lappend labels [list $die_x0 [expr {$die_y0 - $marker}] \
    [format "venc %.1f x %.1f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] "top left" #c0c0c0 8]
foreach {interface edge low high notes} $spans {
    set middle [expr {($low + $high) / 2}]
    if {$edge eq "west"} {
        set x [expr {$die_x0 - $marker}]
        set y [expr {$middle + $line * [llength $notes] / 2.0}]
        lappend labels [list $x $y $interface "right center" white 9]
        foreach note $notes {
            set y [expr {$y - $line}]
            lappend labels [list $x $y $note "right center" #c0c0c0 8]
        }
    } else {
        set y [expr {$die_y0 - $marker}]
        lappend labels [list $middle $y $interface "top center" white 9]
        lappend labels [list $middle [expr {$y - $line}] [join $notes ", "] "top center" #c0c0c0 8]
    }
}

# Draw the design with dimmed routing, then the pins alone
# Pins take the color of their layer, and M4 and M5 also carry most of the routing, so the pins
# are drawn bright in an image of their own and merged afterwards.
set base [file rootname $picture]_base.png
set pins [file rootname $picture]_pins.png
file mkdir [file dirname $picture]
file delete $base $pins $picture
puts "venc layout picture: drawing at [expr {$width * $scale}] pixels"
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Labels" visible true
    set routing {}
    foreach layer [[$::block getTech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend routing "Layers/[$layer getName]"
        }
    }
    foreach layer $routing {
        gui::set_display_controls $layer color "#4060a014"
    }
    foreach wrapper $::wrappers {
        gui::highlight_inst [lindex [dict get $::macros $wrapper] 0] 1
    }
    foreach label $::labels {
        lassign $label x y text anchor color size
        gui::add_label $x $y $text $anchor $color [expr {$size * $::scale}]
    }
    set area [list $::frame_x0 $::frame_y0 $::frame_x1 $::frame_y1]
    save_image -area $area -width [expr {$::width * $::scale}] $::base

    # Draw the pins alone
    # The GUI draws no pin markers unless pin names are shown as well. The names are too small to
    # appear at this scale.
    gui::clear_labels
    gui::clear_highlights 1
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Shape Types/Pin Names" visible true
    foreach layer $routing {
        gui::set_display_controls $layer visible true
        gui::set_display_controls $layer color "#ff60ff"
    }
    save_image -area $area -width [expr {$::width * $::scale}] $::pins
} false

# Merge the images, shrink them and name the macros
# The GUI draws labels level only, so the names that run up the tall SRAMs are set here.
set image_height [expr {round(($frame_y1 - $frame_y0) * $pixels_per_um)}]
set command [list convert $base $pins -compose lighten -composite -resize ${width}x \
    -gravity center -font DejaVu-Sans -pointsize 11 -fill white -background none]
foreach wrapper $wrappers {
    lassign [dict get $macros $wrapper] name placed x0 y0 x1 y1
    set offset_x [expr {round((($x0 + $x1) / 2 - $frame_x0) * $pixels_per_um - $width / 2.0)}]
    set offset_y [expr {round(($frame_y1 - ($y0 + $y1) / 2) * $pixels_per_um - $image_height / 2.0)}]
    lappend command ( label:$wrapper -rotate -90 ) -compose over -geometry [format "%+d%+d" $offset_x $offset_y] -composite
}
lappend command -dither None -colors 64 -strip -define png:exclude-chunks=date,time PNG8:$picture
if {[catch {exec {*}$command} message]} {
    report 0 labels "convert failed: $message"
    verdict
}
file delete $base $pins
report 1 labels "[llength $labels] drawn by the GUI, [llength $wrappers] macro names rotated"

# Check the picture
set handle [open $picture rb]
binary scan [read $handle 26] x16IIcc picture_width picture_height depth color_type
close $handle
set size [file size $picture]
report [expr {$picture_width == $width}] width "$picture_width x $picture_height pixels"
report [expr {$size < 150000}] size "$size bytes"
report [expr {$depth == 8 && $color_type == 3}] palette "$depth-bit, PNG color type $color_type"
puts "venc layout picture: $picture"
verdict
