# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Make the core grid's M7 straps the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Follow the rows on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strap M5 and M6
# With every net toggling 0.2 times a cycle (183 mW at the slow corner) the placed design dropped
# 44 mV with straps every 10.8 and 12 um, and 18 mV (2.8%) at this pitch, which costs 3% of M5's
# and 5% of M6's routing resources.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.0 -offset 3.0

# Lay a VDD/VSS pair on M7 every 12 um
# M7 takes no wire wider than 0.544 um, so each strap is one such wire, and the pair spans 1.824 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.736 -pitch 12.0 -offset 1.0 -extend_to_boundary

# Connect the layers
# pdngen packs V6 cuts 34 nm apart where the deck wants 45, so M6 to M7 takes a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Cross the macros' M4 supply bars with M5 straps, joined to the core grid's M6 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -voltage_domains CORE -halo {1.5 1.5 1.5 1.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
