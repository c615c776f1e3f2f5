# Hand-off views

set platform $::env(PLATFORM_DIR)
set results $::env(VENC_RESULTS)
set out $::env(VENC_HANDOFF)
set step $::env(VENC_STEP)
file mkdir $out

read_db $results/6_final.odb

# Write the abstract, the netlist and the parasitics once
if {$step eq "views"} {
    puts "venc hand-off: abstract, netlist and parasitics"
    write_abstract_lef -bloat_occupied_layers $out/venc.lef

    # Cut the notch out of every obstruction
    # The abstract writer obstructs the whole bounding box, notch included, where the top places the
    # ISP statistics block. The kit has no OVERLAP layer, so the L is given by its obstructions alone.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set notch_x 0.0
    set notch_y 0.0
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
        set x [expr {double([[$points get $i] getX]) / $dbu}]
        set y [expr {double([[$points get $i] getY]) / $dbu}]
        if {$y == $height && $x > $notch_x && $x < $width} {
            set notch_x $x
        }
        if {$x == $width && $y > $notch_y && $y < $height} {
            set notch_y $y
        }
    }
    if {$notch_x == 0.0 || $notch_y == 0.0} {
        error "the die has no notch at the upper right"
    }
    set handle [open $out/venc.lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set count 0
    set cut {}
    foreach line $lines {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1] &&
                $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 1e-6 && abs($y1 - $height) < 1e-6} {
            lappend cut "${indent}RECT 0 0 $width $notch_y ;" "${indent}RECT 0 $notch_y $notch_x $height ;"
            incr count
        } else {
            lappend cut $line
        }
    }
    if {$count == 0} {
        error "no obstruction over the whole die in the abstract"
    }
    set handle [open $out/venc.lef w]
    puts -nonewline $handle [join $cut "\n"]
    close $handle
    puts "venc hand-off: notch cut out of $count obstructions"

    # Leave out fill, decap and taps, which carry no signal
    set physical {}
    foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $out/venc.v

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/venc.spef
    puts "venc hand-off: wrote venc.lef, venc.v and venc.spef"
    exit
}

# Write the timing view of one corner, in a session of its own
# With several corners loaded, a view takes the slow corner's clock-to-output at every corner.
set corner $::env(VENC_CORNER)
set templates {SS WC_NLDM_LIB_FILES_T TT TC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T}
set handle [open $platform/config.mk]
set config [read $handle]
close $handle
if {![regexp "export [dict get $templates $corner]\\s*=((?:\[^\\n\]*\\\\\\n)*\[^\\n\]*)" $config -> list]} {
    error "no Liberty list for $corner in $platform/config.mk"
}
foreach vt {L R} {
    foreach template [string map [list "\\\n" " "] $list] {
        set file [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_spef $out/venc.spef

# Read the functional constraints against the built tree, without the port drivers
# The top's own cells drive the pins, so a driving cell here would count twice.
set ::clock_tree_built 1
set ::venc_timing_view 1
read_sdc $::env(VENC_SDC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name venc_$corner $out/venc_$corner.lib
puts "venc hand-off: wrote venc_$corner.lib"
