# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set strip_height 10.8

# Follow a net back through buffers, inverters and clock gates to a port or a logic driver,
# returned as {port TERM} or {cell ITERM}
proc source_of {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list cell $driver]
        }
    }
    return {}
}

# Name the clock port of a flop
proc clock_of {inst} {
    lassign [source_of [[$inst findITerm CLK] getNet]] kind source
    if {$kind ne "port"} {
        utl::error FLW 905 "no clock port found for [$inst getName]"
    }
    return [$source getName]
}

# Collect scan flops with their clock, location and first-stage status
set flops {}
set first_stages 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_of $inst]

    # A synchronizer's first stage takes its data straight from the other clock or from a reset pin
    set first_stage 0
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port"} {
        set first_stage [string match *rst_n [$source getName]]
    } elseif {$kind eq "cell" && [string match SDF* [[[$source getInst] getMaster] getName]]} {
        set first_stage [expr {[clock_of [$source getInst]] ne $clock}]
    }
    incr first_stages $first_stage

    lassign [$inst getLocation] x y
    set strip [expr {int($y / ($strip_height * $dbu))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend flops [list $inst $clock $strip $along $first_stage]
}
set total [llength $flops]
puts "venc scan: $total scan flops, $first_stages synchronizer first stages"

# Order along a serpentine over horizontal strips (lsort is stable)
set flops [lsort -integer -index 3 $flops]
set flops [lsort -integer -index 2 $flops]

# Move a flop that is not a synchronizer's first stage to the end of a run of one clock
# A first stage may feed only its second stage, so it must never drive a lockup latch or scan_out.
proc end_on_later_stage {members} {
    set end [expr {[llength $members] - 1}]
    if {$end < 0 || ![lindex $members $end 4]} {
        return $members
    }
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
        if {![lindex $members $k 4]} {
            set moved [lindex $members $k]
            return [concat [lreplace $members $k $k] [list $moved]]
        }
    }
    utl::error FLW 906 "every flop of a run is a synchronizer's first stage"
}

# Cut into chains of equal length, each with its clocks kept together
# Fabric flops go first, so that every chain ends on a core flop and scan_out stays in the core
# clock's timing like the other scan ports.
set runs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set fabric {}
    set core {}
    foreach member [lrange $flops $first $last] {
        if {[lindex $member 1] eq "core_clk"} {
            lappend core $member
        } else {
            lappend fabric $member
        }
    }
    lappend runs $fabric $core
}

# Hand a run made only of synchronizer first stages to the longest run of its clock
# A cut can leave a chain with one or two fabric flops, and if all are first stages, no order of
# them can end the run on a later stage.
proc first_stages_only {members} {
    foreach member $members {
        if {![lindex $member 4]} {
            return 0
        }
    }
    return [expr {[llength $members] > 0}]
}
for {set index 0} {$index < [llength $runs]} {incr index} {
    set members [lindex $runs $index]
    if {![first_stages_only $members]} {
        continue
    }
    set longest -1
    for {set other [expr {$index % 2}]} {$other < [llength $runs]} {incr other 2} {
        if {$other != $index && ($longest < 0 || [llength [lindex $runs $other]] > [llength [lindex $runs $longest]])} {
            set longest $other
        }
    }
    lset runs $longest [concat $members [lindex $runs $longest]]
    lset runs $index {}
    puts "venc scan: [llength $members] first stages moved from chain [expr {$index / 2}] to chain [expr {$longest / 2}]"
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set fabric [lindex $runs [expr {2 * $chain}]]
    set core [lindex $runs [expr {2 * $chain + 1}]]
    lappend chains [concat [end_on_later_stage $fabric] [end_on_later_stage $core]]
}

# Place a port buffer just inside the core next to a pin
proc place_buffer {name bterm} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Put a buffer behind an input port and return the net that it drives
proc port_buffer {port_net name bterm} {
    set buffer [place_buffer $name $bterm]
    [$buffer findITerm A] connect $port_net
    set buffered [odb::dbNet_create [ord::get_db_block] "${name}_y"]
    [$buffer findITerm Y] connect $buffered
    return $buffered
}

# Stitch each chain from scan_in to scan_out
set lockups 0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set scan_out_term [$block findBTerm "scan_out\[$chain\]"]

    # Buffer scan_in at the pin, like every other input
    set previous {}
    set source_net [port_buffer $scan_in "scan_in_buffer_$chain" [$block findBTerm "scan_in\[$chain\]"]]
    foreach member $members {
        lassign $member inst clock
        set si [$inst findITerm SI]
        $si disconnect

        # Insert a lockup latch, clocked by the launching flop, where the chain changes clock
        if {$previous ne {} && [lindex $previous 1] ne $clock} {
            set launch [lindex $previous 0]
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $source_net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set source_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $source_net
            lassign [$launch getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        $si connect $source_net
        set source_net [[$inst findITerm QN] getNet]
        set previous $member
    }

    # Drive scan_out from the last flop through a port buffer, and drop the tie cell that held it low
    # Timing-driven global placement removed the synthesized port buffer, so the tie drives the pin.
    set port_net [$scan_out_term getNet]
    set driver {}
    set loads 0
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        $scan_out_term disconnect
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        $scan_out_term connect $port_net
    } else {
        while {$driver ne {} && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            set input_net {}
            if {[$driver findITerm A] ne "NULL"} {
                set input_net [[$driver findITerm A] getNet]
            }
            odb::dbInst_destroy $driver
            set driver {}
            if {$input_net eq {} || $input_net eq "NULL" || [llength [$input_net getBTerms]] > 0} {
                break
            }
            foreach iterm [$input_net getITerms] {
                if {![$iterm isOutputSignal]} {
                    set driver {}
                    break
                }
                set driver [$iterm getInst]
            }
            if {[llength [$input_net getITerms]] <= 1} {
                odb::dbNet_destroy $input_net
            }
        }
    }
    set buffer [place_buffer "scan_out_buffer_$chain" $scan_out_term]
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $source_net
    puts "venc scan: chain $chain has [llength $members] flops, [lindex $members 0 1] first"
}
puts "venc scan: $chain_count chains stitched, $lockups lockup latches"
