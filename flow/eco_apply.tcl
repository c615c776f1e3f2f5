# ECO threshold voltage swaps

# Apply the swaps in a session that only reads and writes the database
# The same 64 swaps written from the timing session broke routing and DRC rules all over the block
# on run 10, and applied here gave a clean layout.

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
