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
write_db $::env(RESULTS_DIR)/4_cts.odb
