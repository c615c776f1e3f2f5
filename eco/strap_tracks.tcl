# Strap track ECO

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set round $::env(VENC_ECO_ROUND)
read_db $::env(VENC_ECO_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]

# Size the keep-out of each top strap
# Each top strap takes its track width of M7, centred on the block's own strap of the same net. A
# signal shape must also keep the layer's spacing to a wire that wide.
set track_width [expr {round($::env(VENC_STRAP_TRACK_UM) * $dbu)}]
set spacing [$m7 findV55Spacing $track_width $track_width]
set half_band [expr {$track_width / 2}]
set half_keepout [expr {$half_band + $spacing}]
puts "venc strap eco: track width [expr {double($track_width) / $dbu}] um, spacing [expr {double($spacing) / $dbu}] um"

# Find the block's straps on M7
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getDY] <= [$box getDX]} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
}
puts "venc strap eco: [llength $straps] strap shapes on M7"
if {[llength $straps] == 0} {
    utl::error FLW 920 "no supply strap on M7 in $::env(VENC_ECO_START)"
}

# Block the track width of every strap on M7
# The blockages stay in the database of each round, so only the first round lays them.
if {$round == 1} {
    foreach strap $straps {
        lassign $strap centre bottom top
        odb::dbObstruction_create $block $m7 [expr {$centre - $half_band}] $bottom [expr {$centre + $half_band}] $top
    }
}
set blocked 0
foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved] && [[$obstruction getBBox] getTechLayer] eq $m7} {
        incr blocked
    }
}
if {$blocked != [llength $straps]} {
    utl::error FLW 925 "$blocked M7 blockages for [llength $straps] straps in round $round"
}

# Index the keep-outs by x, since they repeat across the block
set bucket [expr {4 * $dbu}]
set keepouts {}
foreach strap $straps {
    lassign $strap centre bottom top
    set keepout [list [expr {$centre - $half_keepout}] $bottom [expr {$centre + $half_keepout}] $top]
    for {set index [expr {[lindex $keepout 0] / $bucket}]} {$index <= [lindex $keepout 2] / $bucket} {incr index} {
        dict lappend keepouts $index $keepout
    }
}

proc in_keepout {x0 y0 x1 y1} {
    for {set index [expr {$x0 / $::bucket}]} {$index <= $x1 / $::bucket} {incr index} {
        if {![dict exists $::keepouts $index]} {
            continue
        }
        foreach keepout [dict get $::keepouts $index] {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
                return 1
            }
        }
    }
    return 0
}

# Give each via's M7 shape at its place
proc via_boxes {shape point layer} {
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
        }
    }
    return $boxes
}

# Find the signal nets with an M7 wire or via in a keep-out
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set crossing_nets {}
set routed {}
set rerouted {}
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set crossing 0
    $paths begin [$net getWire]
    while {!$crossing && [$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set boxes [via_boxes $shape [$piece cget -point] $m7]
            } elseif {[$shape getTechLayer] eq $m7} {
                set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            } else {
                continue
            }
            foreach box $boxes {
                if {[in_keepout {*}$box]} {
                    set crossing 1
                }
            }
        }
    }
    if {$crossing} {
        lappend crossing_nets [$net getName]
    }
    lappend routed $net
}
puts "venc strap eco: [llength $crossing_nets] nets with M7 shapes in a keep-out"

# Choose the nets to reroute
# The first round reroutes the nets in the keep-outs. Each later round reroutes every net that the
# last round's check names, held ones included, since a marker against a held net cannot clear
# while that net is fixed.
if {$round == 1} {
    set chosen $crossing_nets
} else {
    set handle [open $::env(RESULTS_DIR)/strap_eco_markers_[expr {$round - 1}].txt]
    set chosen [split [string trim [read $handle]]]
    close $handle
    if {[llength $crossing_nets] > 0} {
        utl::error FLW 926 "round [expr {$round - 1}] left nets in a keep-out: $crossing_nets"
    }
}
foreach net $routed {
    if {[$net getName] in $chosen} {
        lappend rerouted $net
    } else {
        lappend held $net
    }
}
puts "venc strap eco: round $round reroutes [llength $rerouted] nets and holds [llength $held]"
if {[llength $rerouted] != [llength $chosen]} {
    utl::error FLW 927 "only [llength $rerouted] of the [llength $chosen] chosen nets are routed signal nets"
}

# Hold every other routed net as special wires
# The router reroutes only nets without special wiring, and keeps special shapes fixed, so every
# held net keeps its wires to the last shape. The router rewrites every regular wire that it finds
# when it writes back, so each held net's own wire is detached meanwhile and attached again after,
# and the special copy is removed. The router does read a special net's route guides, and stops on
# them (DRT-0218), so the held nets' guides, kept from release 1.0's global route, are cleared. No
# later stage reads them.
set start [clock seconds]
set copied 0
set held_wires {}
foreach net $held {
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set point [$piece cget -point]
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
            } else {
                set direction [expr {[$shape getDY] >= [$shape getDX] ? $odb::dbSBox_VERTICAL : $odb::dbSBox_HORIZONTAL}]
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] COREWIRE $direction
            }
            incr copied
        }
    }
    $net clearGuides
    $net setSpecial
    dict set held_wires [$net getName] [$net getWire]
    [$net getWire] detach
}
puts "venc strap eco: $copied shapes of [llength $held] nets held as special wires in [expr {[clock seconds] - $start}] s"

# Route the chosen nets again
# Their old wires go first. The global route sees the held wires and the strap blockages as used
# tracks, so it takes no layer derate.
foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose

# Route in detail
# The routed database's access points are kept. Pin access run again here picks new points for
# cells of held nets, and the router then stops on cells whose new point it never wrote (DRT-0300).
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
set report $::env(REPORTS_DIR)/strap_eco_drc_$round.rpt
file delete -force $report
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log \
    {*}$route_args -no_pin_access -drc_report_iter_step 5 -verbose 1

set handle [open $::env(RESULTS_DIR)/strap_eco_nets_$round.txt w]
foreach net $rerouted {
    puts $handle [$net getName]
}
close $handle
puts "venc strap eco: round $round rerouted [llength $rerouted] nets"

# Release the held nets
set start [clock seconds]
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    [dict get $held_wires [$net getName]] attach $net
}
puts "venc strap eco: [llength $held] nets released in [expr {[clock seconds] - $start}] s"
if {![design_is_routed]} {
    utl::error FLW 921 "the strap ECO left nets unrouted"
}

# Write the round's database for the check
write_db $::env(RESULTS_DIR)/6_0_strap_eco_$round.odb
