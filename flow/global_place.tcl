# Scan stitching and timing after global placement

# Move the core reset synchronizers next to the core_rst_n pin
# The pin's bound is one core period from its arrival, which is the mean clock latency plus the
# 40% port budget, so less than 100 ps is left for the wire to both first stages.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_pin [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set row_height [expr {round(0.27 * $dbu)}]
set reset_x [expr {[$reset_pin xMax] + round(3.0 * $dbu)}]
set reset_y [expr {([$reset_pin yMin] / $row_height - 2) * $row_height}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match {u_core_reset*sync.u_sync.*} [$inst getName]]} {
        continue
    }
    $inst setLocation $reset_x [expr {$reset_y + $moved * $row_height}]
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved != 4} {
    utl::error FLW 911 "expected 4 core reset synchronizer flops, found $moved"
}
puts "venc reset: $moved synchronizer flops moved next to core_rst_n"

source $::env(VENC_FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement

# Connect the supplies of port buffers, repair buffers and lockup latches
global_connect

# Report the slow corner
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/venc_global_place.rpt
puts "venc global placement, slow corner:"
report_wns -max -digits 1
report_tns -max -digits 1
