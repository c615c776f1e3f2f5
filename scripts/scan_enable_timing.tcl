# Scan enable timing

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

# Write the figures and give the verdict
set figures {}
proc verdict {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    set handle [open $::figures_file w]
    puts $handle "# Scan enable timing, written by scripts/scan_enable_timing.tcl"
    foreach {name value} $::figures {
        puts $handle [format "%-20s %s" $name $value]
    }
    puts $handle [format "%-20s %s" verdict $verdict]
    close $handle
    puts "scan enable: figures in $::figures_file"
    if {$::failures} {
        puts "FAIL: $::failures of $::items items"
        exit 1
    }
    puts "PASS: $::items items"
    exit 0
}

# Stop at an input that is missing
proc give_up {item detail} {
    report 0 $item $detail
    verdict
}

# Settings
set out [setting SCAN_ENABLE_OUT build/checks/scan_enable]
set corner [setting CORNER SS]
file mkdir $out
set figures_file $out/scan_enable_$corner.txt
set_thread_count [setting THREADS 4]

set odb_file [setting ODB_FILE build/flow/results/asap7_m7/venc/base/6_final.odb]
set platform [setting PLATFORM_DIR build/platform/asap7_m7]
set sdc_file [setting SDC_FILE constraints/venc_shift.sdc]
set parasitics [setting PARASITICS spef]
set tree_built [setting CLOCK_TREE_BUILT 1]
lappend figures database $odb_file corner $corner parasitics $parasitics
puts "scan enable: $odb_file at $corner, parasitics from $parasitics"

# Collect the Liberty files of the corner
set templates {SS WC_NLDM_LIB_FILES_T TT TC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T}
if {![dict exists $templates $corner]} {
    give_up inputs "corner $corner is not one of SS, TT and FF"
}
if {![file readable $platform/config.mk]} {
    give_up inputs "$platform/config.mk can't be read"
}
set handle [open $platform/config.mk]
set config [read $handle]
close $handle
if {![regexp "export [dict get $templates $corner]\\s*=((?:\[^\\n\]*\\\\\\n)*\[^\\n\]*)" $config -> list]} {
    give_up inputs "no Liberty list for $corner in $platform/config.mk"
}
set libraries {}
foreach vt {L R} {
    foreach template [string map [list "\\\n" " "] $list] {
        lappend libraries [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib

# Check every input before the long reads
set inputs [concat [list $odb_file $sdc_file] $libraries]
if {$parasitics eq "spef"} {
    set spef_file [setting SPEF_FILE ""]
    if {$spef_file eq ""} {
        give_up inputs "PARASITICS is spef and SPEF_FILE is not set"
    }
    lappend inputs $spef_file
    lappend figures spef $spef_file
} elseif {$parasitics eq "placement"} {
    lappend inputs $platform/setRC.tcl
} else {
    give_up inputs "PARASITICS is '$parasitics', not spef or placement"
}
set missing {}
foreach file $inputs {
    if {![file readable $file]} {
        lappend missing $file
    }
}
report [expr {![llength $missing]}] inputs \
    "[llength $inputs] files, [llength $missing] missing[some $missing]"
if {[llength $missing]} {
    verdict
}

# Load the design
read_db $odb_file
foreach file $libraries {
    read_liberty $file
}
set block [ord::get_db_block]

# Read the wires
# The SDC measures the mean clock arrival as it is read, so the parasitics must be in place first.
if {$parasitics eq "spef"} {
    utl::teeStringBegin
    read_spef $spef_file
    set log [utl::teeStringEnd]
    set complaints [regexp -all -line {^\[(WARNING|ERROR) } $log]
    report [expr {!$complaints}] parasitics "[file tail $spef_file], $complaints warnings or errors"
} else {
    # Give the clock wires the M5 values, as the flow does once the tree is built
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    report 1 parasitics "estimated on the placement"
}

# Read the shift constraints, where every name must match an object
set ::clock_tree_built $tree_built
utl::teeStringBegin
read_sdc $sdc_file
set log [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^\[WARNING STA-[0-9]+\] .*(?:not found|no valid objects).*$} $log]
report [expr {![llength $unmatched]}] constraints "[file tail $sdc_file], [llength $unmatched] unmatched names[some $unmatched]"

# Estimate again with the clocks defined, so that clock nets take the clock wire values
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
}

# Release scan_en alone, keeping its input delay and driving cell
unset_case_analysis [get_ports scan_en]
puts "scan enable: case analysis on scan_en removed"

# Find the SE pins of the scan flops and clock gates
set targets {}
set no_pin {}
set flop_pins 0
set gate_pins 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master]} {
        incr flop_pins
    } elseif {[regexp {^ICG} $master]} {
        incr gate_pins
    } else {
        continue
    }
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} {
        lappend no_pin "[$inst getName]/SE"
        continue
    }
    dict set targets "[$inst getName]/SE" $iterm
}
set target_count [expr {[dict size $targets] + [llength $no_pin]}]
lappend figures se_pins $target_count scan_flop_pins $flop_pins clock_gate_pins $gate_pins
if {!$target_count} {
    give_up "scan_en tree" "no SE pin of a scan flop or clock gate in the database"
}

# Sort the masters into buffers and others by their Liberty function
set no_liberty {}
proc is_buffer {master} {
    if {![info exists ::buffer_masters($master)]} {
        set cell [get_lib_cells -quiet */$master]
        if {![llength $cell]} {
            lappend ::no_liberty $master
            set ::buffer_masters($master) 0
        } else {
            set ::buffer_masters($master) [get_property [lindex $cell 0] is_buffer]
        }
    }
    return $::buffer_masters($master)
}

# Walk the tree from the port through buffers
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "scan_en tree" "no scan_en port or net in the database"
}
set reached {}
set others {}
set buffers 0
set depth 0
set tree_nets {}
set stages [list [list [$port getNet] 0]]
while {[llength $stages]} {
    set stages [lassign $stages stage]
    lassign $stage net level
    if {[dict exists $tree_nets [$net getName]]} {
        continue
    }
    dict set tree_nets [$net getName] $level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $targets $name]} {
            dict set reached $name $level
            set depth [expr {max($depth, $level)}]
        } elseif {[is_buffer [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stages [list [$output getNet] [expr {$level + 1}]]
                }
            }
        } else {
            lappend others $name
        }
    }
}
set off_tree $no_pin
foreach name [dict keys $targets] {
    if {![dict exists $reached $name]} {
        lappend off_tree $name
    }
}
lappend figures buffers $buffers depth $depth off_tree [llength $off_tree] other_loads [llength $others]
report [expr {![llength $off_tree]}] "scan_en tree" \
    "$target_count SE pins ($flop_pins scan flops, $gate_pins clock gates), $buffers buffers, depth $depth, [llength $off_tree] pins off the tree[some $off_tree]"
if {[llength $others]} {
    puts "scan enable: the tree also drives [llength $others] other pins[some $others]"
}

# Check that every cell on the tree has its Liberty view
foreach name [dict keys $targets] {
    is_buffer [[[[dict get $targets $name] getInst] getMaster] getName]
}
set no_liberty [lsort -unique $no_liberty]
report [expr {![llength $no_liberty]}] liberty "[llength $no_liberty] masters on the tree without a Liberty cell[some $no_liberty]"

# Time every SE pin
# Update the timing first, since a pin query on a graph that is not yet built crashes OpenSTA.
sta::worst_slack_cmd max
set time_unit [expr {[sta::time_ui_sta 1.0] * 1e9}]
set untimed {}
set latest -1e30
set earliest 1e30
set setup 1e30
set hold 1e30
set setup_pin ""
set hold_pin ""
set setup_misses {}
set hold_misses {}
foreach pin [get_pins */SE] {
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/SE"
    if {![dict exists $targets $name]} {
        continue
    }
    dict set targets $name timed
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min} {
        lappend values [get_property $pin $property]
    }
    lassign $values max_rise max_fall min_rise min_fall slack_max slack_min
    set finite 1
    foreach value $values {
        if {![string is double -strict $value] || abs($value) >= 1e29} {
            set finite 0
        }
    }
    if {!$finite} {
        lappend untimed $name
        continue
    }
    set latest [expr {max($latest, $max_rise, $max_fall)}]
    set earliest [expr {min($earliest, $min_rise, $min_fall)}]
    if {$slack_max < 0} {
        lappend setup_misses $name
    }
    if {$slack_min < 0} {
        lappend hold_misses $name
    }
    if {$slack_max < $setup} {
        set setup $slack_max
        set setup_pin $pin
    }
    if {$slack_min < $hold} {
        set hold $slack_min
        set hold_pin $pin
    }
}

# Count the SE pins that the network does not list as untimed
dict for {name state} $targets {
    if {$state ne "timed"} {
        lappend untimed $name
    }
}
set timed_count [expr {$target_count - [llength $untimed]}]
lappend figures timed_pins $timed_count untimed_pins [llength $untimed] setup_misses [llength $setup_misses] hold_misses [llength $hold_misses]
report [expr {![llength $untimed]}] "timed pins" \
    "$timed_count of $target_count SE pins timed against the shift clocks, [llength $untimed] untimed[some $untimed]"

# Give the arrival and slack figures
if {$timed_count} {
    set path [find_timing_paths -path_delay max -to $setup_pin]
    set port_arrival [get_property [lindex [get_property $path points] 0] arrival]
    foreach {name value} [list port_arrival $port_arrival latest_arrival $latest earliest_arrival $earliest \
            setup_slack $setup hold_slack $hold] {
        lappend figures ${name}_ns [format %.3f [expr {$value * $time_unit}]]
    }
    puts [format "scan enable: scan_en at the port %.3f ns, at the SE pins from %.3f to %.3f ns" \
        [expr {$port_arrival * $time_unit}] [expr {$earliest * $time_unit}] [expr {$latest * $time_unit}]]
    report [expr {$setup >= 0}] setup [format "worst slack %.3f ns at %s, %d SE pins below zero%s" \
        [expr {$setup * $time_unit}] [get_full_name $setup_pin] [llength $setup_misses] [some $setup_misses]]
    report [expr {$hold >= 0}] hold [format "worst slack %.3f ns at %s, %d SE pins below zero%s" \
        [expr {$hold * $time_unit}] [get_full_name $hold_pin] [llength $hold_misses] [some $hold_misses]]
    report_checks -path_delay max -to $setup_pin -fields {slew cap fanout}
    report_checks -path_delay min -to $hold_pin -fields {slew cap fanout}
} else {
    report 0 setup "no SE pin timed"
    report 0 hold "no SE pin timed"
}

# Check the slew on every net of the tree against its limits
set slew 0.0
set slew_pin ""
set slew_violations {}
foreach name [dict keys $tree_nets] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        lappend slew_violations "$name not in the timing network"
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set value [get_property $pin slew_max]
        if {[string is double -strict $value] && $value > $slew} {
            set slew $value
            set slew_pin $pin
        }
    }
    utl::redirectStringBegin
    report_check_types -max_slew -violators -net $net
    set log [utl::redirectStringEnd]
    if {[string match *VIOLATED* $log]} {
        lappend slew_violations $name
    }
}
lappend figures worst_slew_ns [format %.3f [expr {$slew * $time_unit}]]
report [expr {![llength $slew_violations]}] slew [format "worst %.3f ns at %s, %d tree nets over the limit%s" \
    [expr {$slew * $time_unit}] [expr {$slew_pin eq "" ? "no pin" : [get_full_name $slew_pin]}] \
    [llength $slew_violations] [some $slew_violations]]

verdict
