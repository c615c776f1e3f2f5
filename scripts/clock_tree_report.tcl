# Clock tree report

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
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# Fail an item that the rest of the report depends on, and stop
proc stop {item detail} {
    report 0 $item $detail
    puts "FAIL: clock tree report at [setting VENC_CORNER {no corner}] stopped, $::failures of $::items items failed"
    exit 1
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

# Convert seconds to nanoseconds for the report
proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Clear the corner's old figures
set corner [setting VENC_CORNER ""]
set odb_file [setting ODB_FILE build/flow/results/asap7_m7/venc/base/6_final.odb]
puts "clock tree: corner '$corner', $odb_file"
if {$corner eq ""} {
    stop corner "VENC_CORNER is not set (SS, TT or FF)"
}
set out [setting VENC_CLOCK_OUT build/clock_tree]
file mkdir $out
set figures $out/clock_tree_$corner.csv
file delete -force $figures

# Find the corner's Liberty list in the platform
set platform [setting PLATFORM_DIR build/platform/asap7_m7]
set templates {SS WC_NLDM_LIB_FILES_T TT TC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T}
if {![dict exists $templates $corner]} {
    stop corner "$corner is not a corner of the platform (SS, TT or FF)"
}
if {![file readable $platform/config.mk]} {
    stop liberty "$platform/config.mk can't be read"
}
set handle [open $platform/config.mk]
set config [read $handle]
close $handle
if {![regexp "export [dict get $templates $corner]\\s*=((?:\[^\\n\]*\\\\\\n)*\[^\\n\]*)" $config -> list]} {
    stop liberty "no [dict get $templates $corner] list for $corner in $platform/config.mk"
}
set libraries {}
foreach vt {L R} {
    foreach template [string map [list "\\\n" " "] $list] {
        lappend libraries [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
    }
}
if {![llength $libraries]} {
    stop liberty "the $corner list in $platform/config.mk is empty"
}
set cell_libraries [llength $libraries]
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib

# Load the database, the libraries, the parasitics and the constraints
if {![file readable $odb_file]} {
    stop database "$odb_file can't be read"
}
read_db $odb_file
report 1 database $odb_file

puts "clock tree: reading [llength $libraries] Liberty files for $corner"
foreach library $libraries {
    if {![file readable $library]} {
        stop liberty "$library can't be read"
    }
    if {[catch {read_liberty $library} error]} {
        stop liberty "$library: $error"
    }
}
report 1 liberty "$corner, $cell_libraries standard-cell files in L and R flavors and the two macro libraries"

set spef_file [setting VENC_SPEF ""]
if {$spef_file eq "" || ![file readable $spef_file]} {
    stop parasitics "no readable SPEF in VENC_SPEF ('$spef_file')"
}
puts "clock tree: reading $spef_file"
if {[catch {read_spef $spef_file} error]} {
    stop parasitics "$spef_file: $error"
}

# Time the built tree, which the constraints set propagated
set sdc_file [setting VENC_SDC constraints/venc_func.sdc]
puts "clock tree: reading $sdc_file"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} error]} {
    stop constraints "$sdc_file: $error"
}
report 1 constraints $sdc_file

# Sort a load pin as a buffer, inverter, clock gate, sink or other, once for each library pin
# A sink takes the edge of its clock-to-output arc. The register file's write clock has none, so a pin
# with setup checks only takes the edge of those.
set kinds {}
proc classify {pin} {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
        return {other {}}
    }
    set port [get_property $pin lib_pin_name]
    set key [$cell name]/$port
    if {[dict exists $::kinds $key]} {
        return [dict get $::kinds $key]
    }
    if {[$cell is_buffer]} {
        set kind {buffer {}}
    } elseif {[$cell is_inverter]} {
        set kind {inverter {}}
    } else {
        set through 0
        set launch {}
        set check {}
        foreach arcs [$cell timing_arc_sets] {
            if {[[$arcs from] name] ne $port} {
                continue
            }
            set role [$arcs role]
            foreach arc [$arcs timing_arcs] {
                if {$role eq "combinational"} {
                    set through 1
                } elseif {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                    lappend launch [$arc from_edge_name]
                } elseif {$role eq "setup"} {
                    lappend check [$arc from_edge_name]
                }
            }
        }
        set launch [lsort -unique $launch]
        set check [lsort -unique $check]
        if {$through && [llength $check]} {
            set kind {gate {}}
        } elseif {!$through && [llength $launch] == 1} {
            set kind [list sink $launch]
        } elseif {!$through && ![llength $launch] && [llength $check] == 1} {
            set kind [list sink $check]
        } else {
            set kind {other {}}
        }
    }
    dict set ::kinds $key $kind
    return $kind
}

# Walk a tree from one net, counting cells and noting each sink with its depth and inversion
proc walk {net depth inverted} {
    upvar #0 tree tree
    dict lappend tree drivers $net
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        lassign [classify $pin] kind edge
        if {$kind eq "sink"} {
            dict lappend tree sinks [list $pin $depth $inverted $edge]
            continue
        }
        if {$kind eq "other"} {
            dict lappend tree others [get_full_name $pin]
            continue
        }
        set inst [$pin instance]
        dict incr tree $kind
        set next $inverted
        if {$kind eq "inverter"} {
            set next [expr {!$inverted}]
        }
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[$output net] ne "NULL"} {
                walk [$output net] [expr {$depth + 1}] $next
            }
        }
    }
}

# List the drivers that the parasitics leave out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}

# Find the macros in the block
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] [[$inst getMaster] getName]
    }
}

# Measure each clock
set clocks {core_clk fabric_clk}
set opposite {rise fall fall rise}
set rows {}
set reached {}
foreach name $clocks {
    puts "clock tree: $name at $corner"
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} {
        report 0 "$name clock" "no such clock in $sdc_file"
        continue
    }
    if {![$clock is_propagated]} {
        report 0 "$name clock" "the clock is ideal, so no arrival is the built tree's"
        continue
    }

    # Walk the tree from the clock's sources
    set tree {buffer 0 inverter 0 gate 0 sinks {} others {} drivers {}}
    foreach source [$clock sources] {
        if {[$source is_top_level_port]} {
            set net [[$source term] net]
        } else {
            set net [$source net]
        }
        if {$net ne "NULL"} {
            walk $net 0 0
        }
    }
    set sinks [dict get $tree sinks]
    set others [dict get $tree others]
    if {![llength $sinks]} {
        report 0 "$name sinks" "no register or macro clock pin on the tree from [get_full_name [$clock sources]]"
        continue
    }

    # Check that the extracted parasitics cover every net of the tree
    set bare {}
    foreach net [dict get $tree drivers] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[dict exists $unannotated [get_full_name $pin]]} {
                lappend bare [get_full_name $pin]
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[dict exists $unannotated [get_full_name $port]]} {
                lappend bare [get_full_name $port]
            }
        }
    }
    report [expr {![llength $bare]}] "$name parasitics" \
        "[llength [dict get $tree drivers]] tree nets, [llength $bare] without extracted parasitics[some $bare]"

    # Read each sink's early and late arrival at its active edge
    # The insertion delay is taken midway between the two, which removes the derates of the constraints.
    # A sink behind an odd number of inverters is timed from the opposite edge at the port.
    set registers {}
    set srams {}
    set sram_macros {}
    set unread {}
    set shared {}
    set falling {}
    set inverted_sinks {}
    set early_min ""
    set late_max ""
    set levels 0
    set shallowest ""
    foreach sink $sinks {
        lassign $sink pin depth inverted edge
        set label [get_full_name $pin]
        dict set reached $label 1
        set source_edge [expr {$inverted ? [dict get $opposite $edge] : $edge}]
        set arrivals {}
        foreach side {min max} {
            set value [get_property $pin arrival_${side}_$edge]
            if {![string is double -strict $value]} {
                break
            }
            set seconds [sta::time_ui_sta $value]
            if {abs($seconds) > 1e-6} {
                break
            }
            lappend arrivals [expr {$seconds - [$clock time $source_edge]}]
        }
        if {[llength $arrivals] != 2} {
            lappend unread $label
            continue
        }
        set clock_names [lmap found [get_property $pin clocks] {get_full_name $found}]
        if {$clock_names ne [list $name]} {
            lappend shared "$label ([join $clock_names {, }])"
            continue
        }
        lassign $arrivals early late
        set delay [expr {($early + $late) / 2}]
        set early_min [expr {$early_min eq "" ? $early : min($early_min, $early)}]
        set late_max [expr {$late_max eq "" ? $late : max($late_max, $late)}]
        set levels [expr {max($levels, $depth)}]
        set shallowest [expr {$shallowest eq "" ? $depth : min($shallowest, $depth)}]
        if {$edge eq "fall"} {
            lappend falling $label
        }
        if {$inverted} {
            lappend inverted_sinks $label
        }
        set inst_name [get_full_name [$pin instance]]
        if {[dict exists $macros $inst_name]} {
            lappend srams $delay
            dict set sram_macros $inst_name 1
        } else {
            lappend registers $delay
        }
    }
    report [expr {![llength $unread]}] "$name arrivals" \
        "[expr {[llength $sinks] - [llength $unread]}] of [llength $sinks] sinks read[some $unread]"
    report [expr {![llength $shared]}] "$name domain" "[llength $shared] sinks also reached by another clock[some $shared]"
    report [expr {![llength $others]}] "$name loads" \
        "[llength $others] loads on the tree that are neither a tree cell nor a clock pin[some $others]"
    if {[llength $unread] || [llength $shared]} {
        continue
    }

    # Give each group its count, minimum, mean and maximum, and leave a group without pins empty
    set columns {}
    foreach {group delays} [list registers $registers SRAMs $srams] {
        if {![llength $delays]} {
            report 1 "$name $group" "no $group on this clock"
            lappend columns 0 {} {} {}
            continue
        }
        set low [tcl::mathfunc::min {*}$delays]
        set high [tcl::mathfunc::max {*}$delays]
        set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        set where "[llength $delays] clock pins"
        if {$group eq "SRAMs"} {
            append where " of [dict size $sram_macros] macros"
        }
        report 1 "$name $group" "insertion delay min [ns $low], mean [ns $mean], max [ns $high] ns over $where"
        lappend columns [llength $delays] [ns $low] [ns $mean] [ns $high]
    }

    # Report the skew and the tree
    set all [concat $registers $srams]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    report 1 "$name skew" [format "global skew %s ns, the largest minus the smallest insertion delay over all %d sinks, registers and SRAMs together (derated envelope %s to %s ns)" \
        [ns $skew] [llength $all] [ns $early_min] [ns $late_max]]
    report 1 "$name tree" [format "%d buffers and inverters (%d buffers, %d inverters), %d clock gates, %d levels from the port (shallowest sink at %d)" \
        [expr {[dict get $tree buffer] + [dict get $tree inverter]}] [dict get $tree buffer] [dict get $tree inverter] \
        [dict get $tree gate] $levels $shallowest]

    # Name the sinks that are not clocked on the rising port edge
    set notes {}
    if {[llength $falling]} {
        lappend notes "[llength $falling] sinks clocked on the falling edge at the pin[some $falling]"
    }
    if {[llength $inverted_sinks]} {
        lappend notes "[llength $inverted_sinks] sinks behind an odd number of inverters, timed from the opposite port edge[some $inverted_sinks]"
    }
    if {![llength $notes]} {
        lappend notes "every sink is clocked on the rising edge at its pin, and none is reached inverted"
    }
    report 1 "$name edges" [join $notes ", and "]

    # Keep the clock's row for the figures
    lappend rows [list $name $corner {*}$columns [ns $skew] [ns $early_min] [ns $late_max] \
        [dict get $tree buffer] [dict get $tree inverter] [dict get $tree gate] $levels \
        [llength $falling] [llength $inverted_sinks]]
}

# Check that every register and macro clock pin sits on one of the trees
set missed {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
    }
}
set missed_macros {}
dict for {inst master} $macros {
    set found 0
    foreach label [dict keys $reached] {
        if {[string first "$inst/" $label] == 0} {
            set found 1
            break
        }
    }
    if {!$found} {
        lappend missed_macros $inst
    }
}
report [expr {![llength $missed]}] coverage "[llength $missed] register clock pins on neither tree[some $missed]"
report [expr {![llength $missed_macros]}] "macro coverage" \
    "[expr {[dict size $macros] - [llength $missed_macros]}] of [dict size $macros] macros clocked[some $missed_macros]"

# Write the figures only when every clock was measured
if {[llength $rows] == [llength $clocks] && !$failures} {
    set handle [open $figures w]
    puts $handle "# Written by scripts/clock_tree_report.tcl from $odb_file and $spef_file, insertion delays in ns"
    puts $handle "clock,corner,register_pins,register_min,register_mean,register_max,sram_pins,sram_min,sram_mean,sram_max,skew,early_min,late_max,buffers,inverters,gates,levels,falling_edge_sinks,inverted_sinks"
    foreach row $rows {
        puts $handle [join $row ,]
    }
    close $handle
    puts "clock tree: wrote $figures"
}

# Give the verdict
if {$failures} {
    puts "FAIL: clock tree report at $corner, $failures of $items items failed"
    exit 1
}
puts "PASS: clock tree report at $corner, $items items"
