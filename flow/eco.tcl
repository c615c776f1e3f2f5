# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_start.spef

# Read a mode against the built tree with the extracted wires
# The other mode's exceptions and case analysis are taken out first, since they name the same clocks
# and ports and would otherwise stay. Clocks, delays and derates are replaced by the new file.
proc read_mode {mode} {
    if {[llength [all_clocks]] > 0} {
        foreach from [list [all_clocks] [get_ports {core_rst_n fabric_rst_n}]] {
            unset_path_exceptions -setup -hold -from $from
        }
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set ::clock_tree_built 1
    read_sdc [dict get [list func $::env(VENC_SDC) shift $::env(VENC_SHIFT_SDC)] $mode]
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_start.spef
    }
}

proc report_mode {mode title} {
    puts "venc eco, $mode mode, $title:"
    report_wns -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# Record each cell's master
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Delay hold endpoints that repair leaves, where setup has room
proc delay_hold_endpoints {mode floor} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $floor] {
        set pin [get_property $path endpoint]
        if {[get_property $pin slack_max] <= 60} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_delay_buffer -net_name hold_delay_net
        incr count
    }
    puts "venc eco, $mode mode: $count hold endpoints delayed"
}

# The limit is 60 ps at the typical corner. Run 9's slowest clock pin read 137.4 ps at the slow
# corner on global routes and 111.0 ps at the typical corner at sign-off, so the limit stands near
# 70 ps at the slow corner.
proc slow_clock_pins {} {
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > 70} {
            incr count
        }
    }
    return $count
}

# Measure both modes
proc measure {} {
    read_mode shift
    report_mode shift "routed database"
    set shift_hold [worst_slack -min]
    read_mode func
    report_mode func "routed database"
    set func_setup [worst_slack -max]
    set func_hold [worst_slack -min]
    # No fanout limit is set, and the fanout count stops the timer with a segmentation fault
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set slow_clocks [slow_clock_pins]
    puts [format "venc eco: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew and capacitance violations, %d slow clock pins" \
        $func_setup $func_hold $shift_hold $limits $slow_clocks]
    return [expr {$func_setup >= 0 && $func_hold >= 0 && $shift_hold >= 0 && $limits == 0 && $slow_clocks == 0}]
}

# Find the LVT cells on the data paths that miss a hold floor, in the mode that is loaded
proc hold_swap_candidates {floor} {
    set names [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $floor] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match *_ASAP7_75t_L $master] && [llength [get_lib_cells -quiet */[string range $master 0 end-1]R]] > 0} {
                dict set names [get_full_name $cell] $master
            }
        }
    }
    return $names
}

# Slow the paths that hold misses by threshold voltage alone, which leaves every wire in place
# An LVT cell and its RVT twin have the same footprint and pins, so a swap needs no new route. The
# flow's extraction read the last shift hold miss of run 10 at +0.2 ps where sign-off read -3.6 ps,
# so every path below 5 ps is slowed, and a cell is swapped only where each of its outputs keeps
# 30 ps of functional setup slack.
measure
set swapped_cells [dict create]
for {set round 1} {$round <= 3} {incr round} {
    read_mode shift
    set candidates [hold_swap_candidates 5]
    read_mode func
    set candidates [dict merge $candidates [hold_swap_candidates 5]]
    set swaps {}
    dict for {name master} $candidates {
        set room 1
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < 30} {
                set room 0
            }
        }
        if {$room} {
            lappend swaps $name [string range $master 0 end-1]R
        }
    }
    puts "venc eco: round $round, [dict size $candidates] LVT cells on paths below 5 ps of hold, [expr {[llength $swaps] / 2}] swapped"
    if {[llength $swaps] == 0} {
        break
    }
    foreach {name lib_cell} $swaps {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$lib_cell] 0]
        dict set swapped_cells $name $lib_cell
    }
}

# Take back the swaps that a failing setup path runs through
# A swap can cost more than the 30 ps of room where the cell drives a large load.
read_mode func
set reverted 0
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
    foreach point [get_property $path points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[dict exists $swapped_cells $name]} {
            set lib_cell [dict get $swapped_cells $name]
            replace_cell [get_cells $name] [lindex [get_lib_cells */[string range $lib_cell 0 end-1]L] 0]
            dict unset swapped_cells $name
            incr reverted
        }
    }
}
puts "venc eco: $reverted swaps taken back for setup, [dict size $swapped_cells] kept"

# Find the RVT cells on the setup paths below a floor, in the functional mode
proc setup_swap_candidates {swapped_cells floor} {
    set names [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $floor] {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {[string match *_ASAP7_75t_R $master] && ![dict exists $swapped_cells $name] &&
                    [llength [get_lib_cells -quiet */[string range $master 0 end-1]L]] > 0} {
                dict set names $name [string range $master 0 end-1]L
            }
        }
    }
    return $names
}

# Keep the candidates whose outputs have hold room in the loaded mode
proc hold_room {candidates floor} {
    set kept [dict create]
    dict for {name lib_cell} $candidates {
        set room 1
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $floor} {
                set room 0
            }
        }
        if {$room} {
            dict set kept $name $lib_cell
        }
    }
    return $kept
}

# Speed the setup paths below 5 ps by threshold voltage alone, which also leaves every wire in place
# Run 14's routed database missed setup by 41.7 ps on register read paths of mostly RVT cells, with
# no slew or hold miss, where only a new route could add buffers. A cell is swapped only where its
# outputs keep 15 ps of hold slack in both modes, since an LVT twin is faster at the fast corner too.
for {set round 1} {$round <= 3} {incr round} {
    read_mode func
    set candidates [hold_room [setup_swap_candidates $swapped_cells 5] 15]
    read_mode shift
    set candidates [hold_room $candidates 15]
    puts "venc eco: round $round, [dict size $candidates] RVT cells with hold room on setup paths below 5 ps"
    if {[dict size $candidates] == 0} {
        break
    }
    dict for {name lib_cell} $candidates {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$lib_cell] 0]
        dict set swapped_cells $name $lib_cell
    }
}
set swapped [dict size $swapped_cells]

# Write the swaps for a session of their own, which applies them to the routed database
# Extraction in this session has dropped the router's patches from every wire, so a database
# written here would break spacing and enclosure rules all over the block.
proc write_swaps {swapped_cells} {
    set handle [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
    dict for {name lib_cell} $swapped_cells {
        puts $handle [list [[sta::sta_to_db_inst [get_cells $name]] getName] $lib_cell]
    }
    close $handle
}

# Keep the routed wires where nothing fails
if {[measure]} {
    puts "venc eco: nothing fails after $swapped threshold voltage swaps, the routed wires stand"
    write_swaps $swapped_cells
    exit
}

# The repair below routes every net again, and runs only where asked for until it has been seen
# to run to the end on a routed database
if {![info exists ::env(VENC_ECO_REROUTE)] || $::env(VENC_ECO_REROUTE) != 1} {
    puts "venc eco: misses remain after $swapped threshold voltage swaps; the repair with a new route\
        was not asked for (VENC_ECO_REROUTE=1), so the routed wires stand with the misses"
    write_swaps $swapped_cells
    exit
}

# Clear every signal wire, route the block globally again, and follow every change from here
# With extracted wires, the resizer estimates the nets it changes on global routes. It stopped with
# a segmentation fault while the global router was not set up, and on routes rebuilt from the
# routing stage's guides with a net whose route missed 30 of its 31 pins (RSZ-0074). The global
# router leaves nets that have wires alone, and a detailed route of the changed nets alone, on a
# routed database read back from disk, stopped on pins without an access point (DRT-1231) that no
# change had touched, so every net is routed again. The extracted parasitics stay for the timer.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "venc eco: wires of $cleared nets cleared"
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental
read_mode func

# Repair the functional mode: slew, setup, clock pin slew and hold
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
set ::venc_slew_parasitics extracted
source $::env(VENC_FLOW_DIR)/clock_slew.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
delay_hold_endpoints func 0
report_mode func "after repair"

# Repair hold in shift mode, then setup in the functional mode again, which the shift hold buffers
# can take below zero where scan hops and functional paths share a net
read_mode shift
report_mode shift "before repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
delay_hold_endpoints shift 0
report_mode shift "after repair"
read_mode func
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
report_mode func "after both repairs"

# Find what the repair added or resized
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
            [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed_cells $inst
    }
}
puts "venc eco: [llength $changed_cells] cells added or resized"
if {[llength $changed_cells] == 0} {
    puts "venc eco: repair changed nothing, the routed database stands with its misses"
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
    exit
}

# Legalize the new and resized cells among locked neighbours
# Decap and fill come out first, so that the new cells find room, and go back after.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $changed_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Route the changed nets globally, fill, and route every net in detail
global_route -end_incremental
source $::env(VENC_FLOW_DIR)/route_pre.tcl
set route_args {}
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args OR_SEED -or_seed 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    {*}$route_args -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 910 "the ECO left nets unrouted"
}

# Write the database before extraction, which rewrites every wire and drops the router's patches
write_db $::env(RESULTS_DIR)/5_route.odb

# Report with the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_mode func "routed again"
