# Repair on the global routes, one mode a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the mode against the built tree on the global routes
set mode $::env(VENC_REPAIR_MODE)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(VENC_SDC) shift $::env(VENC_SHIFT_SDC)] $mode]
source $::env(PLATFORM_DIR)/setRC.tcl

# Route every net again before the last repairs
# The incremental routes after the stage's repair may leave a few gcells over capacity.
if {$mode eq "func"} {
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
estimate_parasitics -global_routing
puts "venc $mode repair on global routes, before:"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair slew and capacitance on the new routes
# The stage's own repair saw the routes before this full route. In run 11c two scan flops (SDFHx1)
# drove 25 fF across the coefficient queues on the new routes, 324 to 339 ps against 320 ps, and
# kept it through detailed routing, where the ECO's swaps cannot reach them.
if {$mode eq "func"} {
    repair_design_helper
}

# Buffer slow clock pins, which the estimate after the tree did not see, and repair the setup paths
# that the new buffers' delay takes below the margin
if {$mode eq "func"} {
    set ::venc_slew_parasitics global_routing
    source $::env(VENC_FLOW_DIR)/clock_slew.tcl
    repair_timing -setup -setup_margin $::env(VENC_GRT_SETUP_MARGIN) -repair_tns 100 -verbose
}

# Repair hold again, in shift mode for the first time, since the flow's own repair at global route
# times the functional mode only
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Delay the hold endpoints that repair left
# repair_timing gives up on a few endpoints (RSZ-0064). In run 9 such endpoints lost another 3 to 15 ps
# from global routes to extraction, so every endpoint below half the margin gets a buffer in front of
# its pin, about 15 ps at the fast corner, where setup has room for it at the slow corner.
set hold_floor [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]
for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_floor] {
        set pin [get_property $path endpoint]
        if {[get_property $pin slack_max] > 60} {
            lappend pins $pin
        }
    }
    puts "venc $mode repair: round $round, [llength $pins] hold endpoints to delay"
    if {[llength $pins] == 0} {
        break
    }
    global_route -start_incremental
    estimate_parasitics -placement
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_delay_buffer -net_name hold_delay_net
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

# Report overflow that the repairs' incremental routes left
set congestion_file $::env(REPORTS_DIR)/congestion_${mode}_repair.rpt
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
set overflow_count 0
if {[file exists $congestion_file]} {
    set handle [open $congestion_file]
    set overflow_count [regexp -all {violation type} [read $handle]]
    close $handle
}
puts "venc $mode repair: $overflow_count gcells over capacity on the global routes"
if {$mode eq "func" && $overflow_count > 0} {
    utl::error FLW 913 "detailed routing needs global routes without overflow"
}

check_placement -verbose
global_connect

puts "venc $mode repair on global routes, after:"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_1_grt.odb
