# Hand-off timing in plain OpenSTA

set views $::env(VENC_HANDOFF)
set platform $::env(PLATFORM_DIR)
set corner $::env(VENC_CORNER)
set mode $::env(VENC_MODE)
set sdc_file $views/venc_${mode}_$corner.sdc
puts "venc hand-off timing: $mode at $corner"

# Read the corner's libraries in the order that sign-off reads them
# OpenSTA disables the unconditional CLK to GCLK arc of a clock gate once the conditional fall arc's
# when holds, which it does with scan enable held high, and the rising edge then stops at every clock
# gate in shift. The when of that arc is dropped from a scratch copy of each SEQ library, as in the
# hand-off script.
set templates {SS WC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T}
set handle [open $platform/config.mk]
set config [read $handle]
close $handle
if {![regexp "export [dict get $templates $corner]\\s*=((?:\[^\\n\]*\\\\\\n)*\[^\\n\]*)" $config -> list]} {
    error "no Liberty list for $corner in $platform/config.mk"
}
suppress_msg 1212
foreach vt {R L} {
    foreach template [string map [list "\\\n" " "] $list] {
        set file [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
        if {![string match *_SEQ_* $file]} {
            read_liberty $file
            continue
        }
        set handle [open $file]
        set text [read $handle]
        close $handle
        set count [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
        if {$count == 0} {
            puts "FAIL clock gates: no fall arc with a when in $file"
            exit 1
        }
        set handle [file tempfile scratch venc_seq.lib]
        puts -nonewline $handle $text
        close $handle
        read_liberty $scratch
        file delete $scratch
        puts "PASS clock gates: when dropped from $count fall arcs of [file tail $file]"
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $views/venc.v
link_design venc
read_spef $views/venc.spef

# Check that every command of the constraints is a plain SDC command on numbers and objects
# Names in braces may hold a dollar sign (u_regs.x$_DFF_P_), so braced words are left out first.
set handle [open $sdc_file]
set sdc [read $handle]
close $handle
set command ""
set unresolved {}
foreach line [split $sdc "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
        continue
    }
    set bare [regsub -all {\{[^{}]*\}} [string trim $command] {}]
    set command ""
    if {$bare eq "" || [string index $bare 0] eq "#"} {
        continue
    }
    set queries [regsub -all {\[(get_ports|get_pins|get_clocks|get_lib_cells|get_cells|get_nets) *\]} $bare {}]
    set queries [regsub -all {\[list[\s\\]*\]} $queries {}]
    if {![regexp {^(create_clock|current_design|set_[a-z_]+)\s} $queries] || [regexp {[$\[\]]} $queries]} {
        lappend unresolved [string range $bare 0 80]
    }
}
if {[llength $unresolved]} {
    puts "FAIL resolved: [llength $unresolved] commands are not plain SDC, the first: [lindex $unresolved 0]"
    exit 1
}
puts "PASS resolved: no source, if, Tcl variable or other script"

# Read the hand-off constraints, which must raise no message
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
if {$failed} {
    puts "FAIL sdc read: $message"
    exit 1
}
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
if {[llength $messages]} {
    puts "FAIL sdc read: [llength $messages] messages, the first: [lindex $messages 0]"
    exit 1
}
puts "PASS sdc read: no message"

# Count the inputs that the constraints give a driving cell
# Sign-off times every input behind the mode's driving cell, so without one on each the slacks
# would not be comparable.
set driven {}
foreach {line names} [regexp -all -inline -line {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]$} $sdc] {
    foreach port [get_ports $names] {
        dict set driven [get_full_name $port] 1
    }
}
set inputs [llength [all_inputs]]
if {[dict size $driven] != $inputs} {
    puts "FAIL driving cell: on [dict size $driven] of $inputs inputs"
    exit 1
}
puts "PASS driving cell: on all $inputs inputs"

# Time with the checks that sign-off enables beside the constraints
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst slack each way
foreach {side check} {max setup min hold} {
    set slack [worst_slack -$side]
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    puts [format "venc hand-off timing: %s %s %s %.3f ps, %s to %s" $check $mode $corner $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
