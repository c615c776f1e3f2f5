# Flat port timing at one corner

set platform $::env(PLATFORM_DIR)
set views $::env(VENC_VIEWS)
set corner [expr {[info exists ::env(READBACK_CORNER)] ? $::env(READBACK_CORNER) : "SS"}]
set work [expr {[info exists ::env(READBACK_WORK)] ? $::env(READBACK_WORK) : "build/integration"}]
set table $work/flat_$corner.txt
set sdc_file [expr {[info exists ::env(VENC_SDC)] ? $::env(VENC_SDC) : "$views/venc_func.sdc"}]
set templates {SS WC_NLDM_LIB_FILES_T TT TC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T}
if {![dict exists $templates $corner]} {
    puts "FAIL flat timing: unknown corner $corner, expected one of [dict keys $templates]"
    exit 1
}
foreach file [list $views/venc.v $views/venc.spef $sdc_file $platform/config.mk] {
    if {![file readable $file]} {
        puts "FAIL flat timing: $file can't be read"
        exit 1
    }
}

# Read the corner's libraries, both threshold voltages, as the timing view did
# The SRAM and register file have one typical view, which the hand-off also reads at every corner.
set handle [open $platform/config.mk]
set config [read $handle]
close $handle
set variable [dict get $templates $corner]
if {![regexp "export $variable\\s*=((?:\[^\\n\]*\\\\\\n)*\[^\\n\]*)" $config -> list]} {
    puts "FAIL flat timing: no $variable Liberty list for $corner in $platform/config.mk"
    exit 1
}
puts "flat timing: $corner libraries from $variable"
foreach vt {L R} {
    foreach template [string map [list "\\\n" " "] $list] {
        read_liberty [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the hand-off netlist
puts "flat timing: reading $views/venc.v"
read_verilog $views/venc.v
link_design venc

# Read the constraints with port delays, loads and derates set aside
# The timing view is written with these moved out of the constraints, so the flat session must drop
# them as well. The output load is kept aside and applied again for the clock-to-output times. The
# port delays are dropped, so the clock arrivals that the constraints measure are not needed yet.
set ::clock_tree_built 1
set ::venc_timing_view 1
set set_aside {set_input_delay set_output_delay set_load set_timing_derate set_driving_cell}
set ::output_load {}
foreach command $set_aside {
    rename $command ::aside_$command
}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_timing_derate {args} {}
proc set_driving_cell {args} {}
proc set_load {args} {
    lappend ::output_load $args
}
puts "flat timing: reading $sdc_file"
set read_error [catch {read_sdc $sdc_file} message]
foreach command $set_aside {
    rename $command {}
    rename ::aside_$command $command
}
if {$read_error} {
    puts "FAIL flat timing: $sdc_file: $message"
    exit 1
}
set_clock_latency -source 0 [all_clocks]
# Take the one output load that every set_load of the constraints gives
set loads {}
foreach command $::output_load {
    set value [lindex $command end-1]
    if {![string is double -strict $value]} {
        puts "FAIL flat timing: unparsed set_load $command"
        exit 1
    }
    lappend loads [expr {double($value)}]
}
set loads [lsort -unique -real $loads]
if {[llength $loads] != 1} {
    puts "FAIL flat timing: expected one output load in the constraints, found [llength $loads] ($loads)"
    exit 1
}
set load [lindex $loads 0]
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    foreach pin [$clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}
puts "flat timing: clocks $clocks on [join $clock_ports {, }], output load $load fF"

# Load the outputs, then read the parasitics
# A set_load on a port after read_spef replaces that net's parasitics with the bare load, so the
# constraints' load goes on first.
set_load $load [all_outputs]
puts "flat timing: reading $views/venc.spef"
read_spef $views/venc.spef

# Time every output with the constraints' load
# The view's clock-to-output is the latest arrival at the port from each clock's rising edge, the
# clock network included. The view has no early clock-to-output, so only the latest is taken.
sta::worst_slack_cmd max
set rows {}
set out_count 0
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    set vertex [lindex [[sta::find_pin $port] vertices] 0]
    set latest {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^])} [$path tag] -> clock clock_mark]} {
                continue
            }
            if {$clock ni $clocks || $clock_mark ne "^"} {
                continue
            }
            set key [list $clock $edge]
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists $latest $key] || $time > [dict get $latest $key]} {
                dict set latest $key $time
            }
        }
        $paths finish
    }
    dict for {key time} $latest {
        lassign $key clock edge
        lappend rows [list output $port $clock $edge [format %.5f $time] $load]
    }
    incr out_count
}
puts "flat timing: $out_count outputs, [llength $rows] clock-to-output times"

# Launch every data input at time zero from a virtual twin of each clock
# The view's setup on a port is the worst over its capture registers of the latest data arrival,
# less the capture clock's latency, plus the register's own setup time. Its hold is the worst of the
# capture clock's latency, less the earliest data arrival, plus the register's hold time. Clock
# uncertainty is in neither. The launch clock is virtual, so that no exception between the two
# clocks applies, as none applies to the unclocked launch from which the view is made, and it has
# the capture clock's period, so that every launch and every hold edge is at time zero. The output
# load stays, since no input reaches a register through an output net.
set inputs {}
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port ni $clock_ports} {
        lappend inputs $port
    }
}
set in_count [llength $inputs]
set counts {setup 0 hold 0}
foreach clock $clocks {
    create_clock -name launch_$clock -period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock launch_$clock [get_ports $inputs]

    # Find each input's worst setup and hold requirement at this clock
    foreach port $inputs {
        foreach {kind delay sign} {setup max 1 hold min -1} {
            foreach edge {rise fall} {
                set worst {}
                set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    set target [$end target_clk]
                    if {[$end is_unconstrained] || $target eq "NULL" || [get_name $target] ne $clock} {
                        continue
                    }
                    set margin [sta::time_sta_ui [expr {$sign * ([$end data_arrival_time] - [$end target_clk_delay]) + [$end margin]}]]
                    if {$worst eq "" || $margin > $worst} {
                        set worst $margin
                    }
                }
                if {$worst ne ""} {
                    lappend rows [list $kind $port $clock $edge [format %.5f $worst] 0]
                    dict incr counts $kind
                }
            }
        }
    }
    unset_input_delay -clock launch_$clock [get_ports $inputs]
}
puts "flat timing: $in_count data inputs, [dict get $counts setup] setup and [dict get $counts hold] hold requirements"

# Write the table
file mkdir $work
set handle [open $table w]
puts $handle "# kind port clock edge value_ps load_fF"
foreach row $rows {
    puts $handle [join $row " "]
}
close $handle
puts "flat timing: wrote [llength $rows] rows to $table"
