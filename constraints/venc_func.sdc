# Coucal-VENC functional mode

# Clocks (ps)
set core_period 943
set fabric_period 2500
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Clock crossings
# Every path from the fabric clock into the core clock ends in a two-flop synchronizer or in a register
# that one of them enables, and the enable comes at least two core edges after the launch. Bound the
# path to one core period, so that held data is settled a full cycle before it is taken.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The same holds from the core clock into the fabric clock, bound to one fabric period.
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Likewise from the core clock into the fabric clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file macros have a typical view only, so their own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drive and load (fF)
# The timing views for integration leave the driving cell out, because the cells of the top drive
# the pins there and would otherwise be counted twice.
if {![info exists ::venc_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Scan enable is low in functional operation, which opens no clock gate and selects no scan input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Pixel stream
set pixel_in [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser[*]}]
set_input_delay {*}$core -max 420 $pixel_in
set_input_delay {*}$core -min 0 $pixel_in
set_output_delay {*}$core -max 420 [get_ports pix_tready]
set_output_delay {*}$core -min 0 [get_ports pix_tready]

# Bitstream
set bitstream_out [get_ports {bs_tdata[*] bs_tkeep[*] bs_tvalid bs_tlast bs_tuser}]
set_input_delay {*}$core -max 470 [get_ports bs_tready]
set_input_delay {*}$core -min 0 [get_ports bs_tready]
set_output_delay {*}$core -max 470 $bitstream_out
set_output_delay {*}$core -min 0 $bitstream_out

# Test ports, 40% of the core period
set port_delay [expr {0.4 * $core_period}]
set test_in [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max $port_delay $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# AHB-Lite and interrupt
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Fabric reset, released with the AHB bus, 40% of the fabric period
set_input_delay {*}$fabric -max 1000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]
# The fabric reset pin also enters the core clock, at the first stage of the core end's reset
# synchronizer only. Its 1,000 ps outside the block would break the fabric-to-core bound, so bound
# this path to that budget plus one core period inside.
set_max_delay -ignore_clock_latency [expr {1000 + $core_period}] -from [get_ports fabric_rst_n] -to [get_clocks core_clk]

# Core reset, 40% of the core period like any other port
set_input_delay {*}$core -max $port_delay [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
# The core reset pin is asynchronous and feeds only the two-flop reset synchronizers of both clocks.
# Bound it to one core period, so that both synchronizers see a release within a cycle of each other.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Release is resolved by the synchronizers, so the pin has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
