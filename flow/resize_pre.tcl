# Repair of scan enable and test mode

# The SDC holds scan_en and test_mode at 0 by case analysis, and repair then leaves their nets alone,
# so scan_en would drive every scan flop and clock gate straight from the port. Release both for the
# flow's repair of slew, capacitance and fanout, which follows this hook in the same session.
unset_case_analysis [get_ports {scan_en test_mode}]
puts "venc resize: scan_en and test_mode released for repair_design"
