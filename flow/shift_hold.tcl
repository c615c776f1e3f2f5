# Hold repair in shift mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

# Time the shift mode against the built tree
# The functional constraints keep the two clocks apart, so the fabric-to-core paths and the scan hops
# between the clocks see hold only here, where one tester clock drives both trees.
set ::clock_tree_built 1
read_sdc $::env(VENC_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "venc shift hold, before repair:"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair hold, with the functional margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "venc shift hold, after repair:"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair hold from scan_en to the SE pins
# Both modes hold scan_en by case analysis, so the rise after a capture is timed only here. Every other
# data pin is set aside for this repair, because with scan_en free the shift mode would also time the
# functional D paths, which a shift never captures.
unset_case_analysis [get_ports scan_en]
set others {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SE"} {
        lappend others $pin
    }
}
set_false_path -hold -to $others
puts "venc scan enable hold, before repair:"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "venc scan enable hold, after repair:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $::env(RESULTS_DIR)/4_cts.odb
