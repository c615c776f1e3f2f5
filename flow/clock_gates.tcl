# Clock gates at the leaves

# The saved copies of the quantizer sets are spread over the lanes, so the tree builder gives each
# group's gate a subtree of three buffer levels and clocks the gate about 200 ps before its flops.
# The gate's enable comes from the pixel input, whose budget counts from the flops' mean latency, and
# missed setup by 53 ps. Move each such gate below its subtree: a copy of the gate goes in front of
# every leaf buffer, and the subtree then hangs on the gate's own clock net. The flops keep their
# latency, and each copy sees the clock only one buffer ahead of its flops.
# Tell whether every load of a net is a buffer
proc buffers_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates_moved 0
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![string match $::venc_leaf_gates [$gate getName]]} {
        continue
    }
    set clock_net [[$gate findITerm CLK] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]

    # Find the leaf buffers, the first whose output reaches anything but buffers
    # Gating stays above a net that has any other load, so no flop loses its gate.
    set leaves {}
    set nets [list $gated_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                set leaves {}
                set nets {}
                break
            }
            set output [[$inst findITerm Y] getNet]
            if {[buffers_only $output]} {
                lappend nets $output
            } else {
                lappend leaves $inst
            }
        }
    }
    if {[llength $leaves] == 0} {
        puts "venc clock: [$gate getName] left in place, a load other than a buffer is on its output"
        continue
    }

    # Put a copy of the gate in front of each leaf buffer
    set index 0
    foreach leaf $leaves {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
        set leaf_input [$leaf findITerm A]
        set upper_net [$leaf_input getNet]
        set copy_net [odb::dbNet_create $block "[$gate getName]_leaf${index}_clk"]
        $copy_net setSigType CLOCK
        $leaf_input disconnect
        $leaf_input connect $copy_net
        [$copy findITerm GCLK] connect $copy_net
        [$copy findITerm CLK] connect $upper_net
        [$copy findITerm ENA] connect $enable_net
        [$copy findITerm SE] connect $test_net
        lassign [$leaf getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }

    # Hang the subtree on the gate's clock and take the gate out
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $clock_net
        }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated_net
    incr gates_moved
    incr copies $index
}
puts "venc clock: $gates_moved clock gates moved to the leaves as $copies copies"
