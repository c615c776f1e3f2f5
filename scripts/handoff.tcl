# Hand-off views

set platform $::env(PLATFORM_DIR)
set results $::env(VENC_RESULTS)
set out $::env(VENC_HANDOFF)
set step $::env(VENC_STEP)
file mkdir $out

read_db $results/6_final.odb

# Write the abstract, the netlist and the parasitics once
if {$step eq "views"} {
    puts "venc hand-off: abstract, netlist and parasitics"
    write_abstract_lef -bloat_occupied_layers $out/venc.lef

    # Leave out fill, decap and taps, which carry no signal
    set physical {}
    foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $out/venc.v

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/venc.spef
    puts "venc hand-off: wrote venc.lef, venc.v and venc.spef"
    exit
}

# Write the timing view of one corner, in a session of its own
# With several corners loaded, a view takes the slow corner's clock-to-output at every corner.
set corner $::env(VENC_CORNER)
set templates {SS WC_NLDM_LIB_FILES_T TT TC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T}
set handle [open $platform/config.mk]
set config [read $handle]
close $handle
if {![regexp "export [dict get $templates $corner]\\s*=((?:\[^\\n\]*\\\\\\n)*\[^\\n\]*)" $config -> list]} {
    error "no Liberty list for $corner in $platform/config.mk"
}
foreach vt {L R} {
    foreach template [string map [list "\\\n" " "] $list] {
        set file [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_spef $out/venc.spef

# Read the functional constraints against the built tree, without the port drivers
# The top's own cells drive the pins, so a driving cell here would count twice.
set ::clock_tree_built 1
set ::venc_timing_view 1
read_sdc $::env(VENC_SDC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name venc_$corner $out/venc_$corner.lib
puts "venc hand-off: wrote venc_$corner.lib"
