# Bad scan enable tree for the check

set good $::env(ODB_FILE)
set bad $::env(BAD_ODB_FILE)
read_db $good
set block [ord::get_db_block]
puts "bad scan enable tree from $good"

# Collect the buffers of the tree
set port_net [[$block findBTerm scan_en] getNet]
set buffers {}
set nets [list $port_net]
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}

# Hang every load on the port and take the buffers out
# Only the port stays as the driver, so the SE pins see the whole tree's load.
set moved 0
foreach net [lrange $nets 1 end] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            $iterm disconnect
            $iterm connect $port_net
            incr moved
        }
    }
}
foreach inst $buffers {
    odb::dbInst_destroy $inst
}
foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
}
puts "removed [llength $buffers] buffers, $moved loads now on the port"

# Leave one scan flop's SE pin open and swap another to its SLVT twin
# The check reads the LVT and RVT libraries only, so the twin has no timing view there.
read_lef $::env(SLVT_LEF)
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set opened [lindex $flops 0]
[$opened findITerm SE] disconnect
puts "opened [$opened getName]/SE"
set swapped [lindex $flops 1]
regsub {_ASAP7_75t_[LR]$} [[$swapped getMaster] getName] _ASAP7_75t_SL twin
if {![$swapped swapMaster [[ord::get_db] findMaster $twin]]} {
    error "[$swapped getName] can't take $twin"
}
puts "swapped [$swapped getName] to $twin"

write_db $bad
puts "wrote $bad"
