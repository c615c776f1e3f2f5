# Strap track ECO design rule check

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set round $::env(VENC_ECO_ROUND)
if {$round == 0} {
    read_db $::env(VENC_ECO_START)
} else {
    read_db $::env(RESULTS_DIR)/6_0_strap_eco_$round.odb
}
set block [ord::get_db_block]

# Check the whole die with every net as a regular net
# The router held all other nets as special wiring, and it does not check some rules (corner
# spacing and end-of-line keep-outs on M4) between a special wire and a new one, so the rules are
# checked again here with every wire as it is written. Round 0 checks release 1.0's database, whose
# markers are the reference, since the checker also marks shapes inside cells and pins that the
# router never drew.
set report $::env(REPORTS_DIR)/strap_eco_check_$round.rpt
file delete -force $report
drt::check_drc -output_file $report -marker_name strap_eco
set category [$block findMarkerCategory strap_eco]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "venc strap eco: round $round check finds $markers markers"

# Read a marker report as one line a marker
proc read_markers {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set markers {}
    foreach {match type sources box} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        lappend markers "$type | $sources | $box"
    }
    return $markers
}

set found [read_markers $report]
if {[llength $found] != $markers} {
    utl::error FLW 930 "read [llength $found] of $markers markers from $report"
}
if {$round == 0} {
    puts "venc strap eco: release 1.0 has $markers markers"
    exit
}

# Keep the markers that release 1.0 does not have
set reference [read_markers $::env(REPORTS_DIR)/strap_eco_check_0.rpt]
set new_markers {}
foreach marker $found {
    if {$marker ni $reference} {
        lappend new_markers $marker
    }
}
puts "venc strap eco: round $round has [llength $new_markers] markers that release 1.0 does not have"
foreach marker $new_markers {
    puts "  $marker"
}

# List the signal nets that the new markers name, for the next round
set marked {}
foreach {match name} [regexp -all -inline {net:(\S+)} [join $new_markers "\n"]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        utl::error FLW 928 "a marker names $name, which is not a signal net"
    }
    if {$name ni $marked} {
        lappend marked $name
    }
}
if {[llength $new_markers] > 0 && [llength $marked] == 0} {
    utl::error FLW 929 "[llength $new_markers] new markers name no signal net"
}
set handle [open $::env(RESULTS_DIR)/strap_eco_markers_$round.txt w]
puts $handle [join $marked "\n"]
close $handle
puts "venc strap eco: round $round markers on [llength $marked] nets[expr {[llength $marked] ? ": $marked" : ""}]"

# Hand a clean round to the final stage
if {[llength $new_markers] == 0} {
    file copy -force $::env(RESULTS_DIR)/6_0_strap_eco_$round.odb $::env(RESULTS_DIR)/6_1_fill.odb
    puts "venc strap eco: routed clean in round $round"
}
