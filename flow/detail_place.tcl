# Timing repair after detailed placement

puts "venc detailed placement, slow corner, before repair:"
report_wns -max -digits 1
report_tns -max -digits 1

# Repair setup on the legal placement
# The CI variant skips this repair, which takes most of its placement time, because its placement is
# not timing driven and no check of CI judges its slack.
if {![info exists ::env(VENC_PLACE_REPAIR)] || $::env(VENC_PLACE_REPAIR)} {
    repair_timing_helper -setup
    detailed_placement
    optimize_mirroring
}
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of repair buffers
global_connect

# Report the placed design
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/venc_detail_place.rpt
puts "venc detailed placement, slow corner, after repair:"
report_wns -max -digits 1
report_tns -max -digits 1
source $::env(VENC_FLOW_DIR)/outline.tcl
outline_report placement
