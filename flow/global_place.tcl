# Scan stitching and timing after global placement

# Move the core reset synchronizers and every other load of core_rst_n next to the pin
# The pin's bound is one core period from its arrival, which is the mean clock latency plus the
# 40% port budget, so less than 100 ps is left for the wire. The bound also ends at the test mode
# bypass gate, where case analysis stops the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_port [$block findBTerm core_rst_n]
set reset_pin [[lindex [$reset_port getBPins] 0] getBBox]
set reset_loads {}
set reset_nets [list [$reset_port getNet]]
while {[llength $reset_nets]} {
    set reset_nets [lassign $reset_nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lappend reset_loads [$inst getName]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend reset_nets [$output getNet]
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match {u_core_reset*sync.u_sync.*} [$inst getName]]} {
        lappend reset_loads [$inst getName]
    }
}
set row_height [expr {round(0.27 * $dbu)}]
set reset_x [expr {[$reset_pin xMax] + round(3.0 * $dbu)}]
set reset_y [expr {([$reset_pin yMin] / $row_height - 3) * $row_height}]
set moved 0
# Stack them in name order
# The loads are sorted by name, not by object handle, because a handle holds a memory address that
# changes from run to run and with it the order and the placement.
foreach name [lsort -unique $reset_loads] {
    set inst [$block findInst $name]
    $inst setLocation $reset_x [expr {$reset_y + $moved * $row_height}]
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved < 4} {
    utl::error FLW 911 "expected the core reset synchronizers on core_rst_n, found $moved cells"
}
puts "venc reset: $moved cells of core_rst_n moved next to the pin"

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
