# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(VENC_ECO_START)/5_route.odb
set block [ord::get_db_block]

# Take out decap and fill, so that new and resized cells find room
set spacers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr spacers
    }
}
remove_fillers
puts "venc eco: $spacers decap and fill cells taken out"

# Time against the built tree with the extracted wires
set ::clock_tree_built 1
read_sdc $::env(VENC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_start.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_start.spef
}
puts "venc eco, routed database before repair:"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Record each net's pins and each cell's master and place
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Lock every placed cell, so that legalization moves only what the repair adds or resizes
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair slew, setup and hold
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Release resized cells, legalize, and unlock again
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed_cells $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend changed_cells $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
        lappend changed_cells $inst
    }
}
puts "venc eco: [llength $changed_cells] cells added, resized or moved"

# Clear the wires of every net whose pins changed or whose cells changed
set dirty [dict create]
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "venc eco: [dict size $dirty] nets to route again"
global_route -end_incremental

# Fill again with the list of the first fill
# The placer fills a gap that no cell changed with the same cells as before, so decap lands next to
# routed wires only around the changed cells, whose nets are routed again.
source $::env(VENC_FLOW_DIR)/route_pre.tcl

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    utl::error FLW 910 "the ECO left nets unrouted"
}

# Report with the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
puts "venc eco, after repair:"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(VENC_ECO_START)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
