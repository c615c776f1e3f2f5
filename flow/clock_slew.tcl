# Clock pin slew

# Put a buffer beside the register clock pins that a long leaf wire leaves slow. The limit is 60 ps at
# the typical corner, where the wire gives almost the slow corner's slew, so 50 ps at the slow corner
# is the threshold here. The caller sets venc_slew_parasitics to the estimate in use: placement,
# global_routing or extracted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slow clock pins, by net
set slow_loads [dict create]
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
    }
    if {$slew > 50} {
        dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
puts [format "venc clock: worst clock pin slew %.1f ps, %d nets with slow pins" $worst [dict size $slow_loads]]

# Group each net's slow loads that lie within 10 um of each other
# A flop that placement left far from the rest of its leaf is slow on its own, and a buffer at the
# mean of all slow loads would stand as far from it as the leaf driver does.
set groups {}
dict for {net pins} $slow_loads {
    set net_groups {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        set placed 0
        for {set i 0} {$i < [llength $net_groups]} {incr i} {
            lassign [lindex $net_groups $i] first_x first_y members
            if {abs($x - $first_x) + abs($y - $first_y) < 10.0} {
                lappend members [list $pin $x $y]
                lset net_groups $i [list $first_x $first_y $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend net_groups [list $x $y [list [list $pin $x $y]]]
        }
    }
    foreach group $net_groups {
        lappend groups [list $net [lindex $group 2]]
    }
}

# Buffer each group from its mean location
# On global routes, the new nets are estimated on placement until they are routed, since the
# resizer stops with a floating-point exception on a net that has no global route yet.
if {[llength $groups] > 0 && $::venc_slew_parasitics eq "global_routing"} {
    global_route -start_incremental
    estimate_parasitics -placement
}
foreach group $groups {
    lassign $group net members
    set pins {}
    set x 0.0
    set y 0.0
    foreach member $members {
        lassign $member pin pin_x pin_y
        lappend pins $pin
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name clock_slew_buffer -net_name clock_slew_net
    puts "venc clock: $count slow loads of $net buffered"
}
if {[llength $groups] > 0 && $::venc_slew_parasitics eq "global_routing"} {
    detailed_placement
    global_route -end_incremental
}
if {$::venc_slew_parasitics ne "extracted"} {
    estimate_parasitics -$::venc_slew_parasitics
}

# Report what is left
set worst 0.0
set slow 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
    }
    if {$slew > 50} {
        incr slow
    }
}
puts [format "venc clock: %d buffers for clock pin slew, then worst %.1f ps, %d pins over 50 ps" \
    [llength $groups] $worst $slow]
