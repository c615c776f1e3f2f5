# Coucal-VENC scan shift mode

# Clocks (ps)
# The tester drives both clocks from one source in shift, so they are timed together here and the
# chains cross between them through lockup latches.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [all_clocks]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan enable is high for the whole shift, which selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high for the whole shift, so the resets come straight from the pins.
set_case_analysis 1 [get_ports test_mode]

# Budgets from the mean clock arrival, 40% of the period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set port_delay [expr {0.4 * $shift_period}]

# Core clock ports
set core_in [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser[*] bs_tready core_rst_n scan_in[*] scan_en test_mode}]
set core_out [get_ports {pix_tready bs_tdata[*] bs_tkeep[*] bs_tvalid bs_tlast bs_tuser scan_out[*]}]
set_input_delay {*}$core -max $port_delay $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $port_delay $core_out
set_output_delay {*}$core -min 0 $core_out

# Fabric clock ports
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set fabric_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric -max $port_delay $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max $port_delay $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Reset pins
# The tester holds both resets high through the shift, so they are asynchronous inputs here, bounded
# to one shift period without a hold requirement. Timed from the fabric clock's budget, the fabric
# reset would otherwise ask for about 110 ps of delay buffers at the core end's reset synchronizer,
# on a pin that never changes in this mode.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
