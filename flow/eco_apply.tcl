# ECO threshold voltage swaps

# Apply the swaps in a session that only reads and writes the database
# The timing session has extracted the wires, which rewrites every wire and drops the router's
# patches, so a database written there breaks spacing and enclosure rules all over the block.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

# Swap each listed cell for its twin, which has the same footprint and pins
set handle [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
while {[gets $handle line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 912 "no cell $name or master $master_name for an ECO swap"
    }
    $inst swapMaster $master
    incr count
}
close $handle
puts "venc eco: $count threshold voltage swaps applied to the routed database"

write_db $::env(RESULTS_DIR)/5_route.odb
