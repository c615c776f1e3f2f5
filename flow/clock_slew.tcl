# Clock pin slew

# Put a buffer beside the register clock pins that a long leaf wire leaves slow. The limit is 60 ps at
# the typical corner, where the wire gives almost the slow corner's slew, so 50 ps at the slow corner
# is the threshold here. A buffer among loads that lie far apart can leave some of them slow, so the
# search repeats on what is left, up to three rounds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers 0
for {set round 1} {$round <= 3} {incr round} {
    set slow_loads [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > 50} {
            dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    if {[dict size $slow_loads] == 0} {
        break
    }

    # Buffer each net's slow loads from their mean location
    dict for {net pins} $slow_loads {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] inst_x inst_y
            set x [expr {$x + double($inst_x) / $dbu}]
            set y [expr {$y + double($inst_y) / $dbu}]
        }
        set count [llength $pins]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] \
            -buffer_name clock_slew_buffer -net_name clock_slew_net
        incr buffers
        puts "venc clock: round $round, $count loads of $net buffered"
    }
    estimate_parasitics -placement
}
puts "venc clock: $buffers buffers for clock pin slew"
