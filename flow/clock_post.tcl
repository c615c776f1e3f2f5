# Clock tree completion and timing repair

set block [ord::get_db_block]

# Find the ungated leaf nets of the register tree, with a flop on each
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    for {set depth 0} {$depth < 30 && [llength [$net getBTerms]] == 0} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend leaves [list [$net getName] $leaf $inst]
    }
}

# Hang each SRAM clock pin on the nearest leaf of its own clock
foreach entry $::venc_sram_clocks {
    lassign $entry iterm root
    set pin [$iterm getBBox]
    set best {}
    set best_distance {}
    foreach leaf $leaves {
        lassign $leaf leaf_root leaf_net flop
        if {$leaf_root ne $root} {
            continue
        }
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$best eq {} || $distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        utl::error FLW 907 "no register tree leaf of $root for [[$iterm getInst] getName]"
    }

    # Take the net that drives the leaf buffer, since the pin gets a buffer of its own below
    foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set best [[[$leaf_iterm getInst] findITerm A] getNet]
        }
    }
    $iterm connect $best
    puts [format "venc clock: %s/%s on %s, above a leaf %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Drive each SRAM clock pin from a buffer of its own at the macro edge
# An SRAM clock pin loads 25 fF, as much as a dozen flops, and two of them on one leaf took its flops
# to 77 ps of slew against the 60 ps limit. The buffer hangs on the net above the leaf, so that the
# SRAM keeps the latency of the flops around it. Hung below the leaf, it gave the SRAM 30 ps more,
# and hold repair at the macro inputs then stopped at -37.7 ps.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
foreach entry $::venc_sram_clocks {
    set iterm [lindex $entry 0]
    set pin [$iterm getBBox]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$iterm getNet] getName]] \
        -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock_net
}

# Regroup the scan chains by clock leaf
source $::env(VENC_FLOW_DIR)/scan_order.tcl

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(VENC_SDC)
estimate_parasitics -placement
set ::venc_slew_parasitics placement
source $::env(VENC_FLOW_DIR)/clock_slew.tcl
puts "venc clock tree, before repair:"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair setup and hold in functional mode; the shift hold step after the tree takes the scan hops
repair_timing_helper
detailed_placement

check_placement -verbose

# Connect the supplies of clock and repair buffers
global_connect

# Report in functional mode
read_sdc $::env(VENC_SDC)
estimate_parasitics -placement
puts "venc clock tree, after repair:"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
