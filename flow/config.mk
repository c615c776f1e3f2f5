# Coucal-VENC flow settings

VENC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export VENC_FLOW_DIR = $(VENC_ROOT)/flow

# Design
export DESIGN_NAME = venc
export DESIGN_NICKNAME = venc
export PLATFORM = asap7_m7
export PLATFORM_DIR = $(VENC_ROOT)/build/platform/asap7_m7
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join("$(VENC_ROOT)/" + f for f in json.load(open("$(VENC_ROOT)/design.json"))["files"]))')
export SDC_FILE = $(VENC_ROOT)/constraints/venc_func.sdc
export VENC_SDC = $(SDC_FILE)
export VENC_SHIFT_SDC = $(VENC_ROOT)/constraints/venc_shift.sdc

# Macros, typical views only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
LANES ?= 4
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
# Registers keep their RTL names and encoding (no state machine recoding, no merged copies), so that
# sign-off can pair every flop of the netlist with a register bit of the RTL.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(VENC_FLOW_DIR)/synth_keep.tcl
# The flow's "area" ABC script maps with delay targets and then sizes gates. At global placement it
# gave -77 ps and -3.8 ns against -138 ps and -21.7 ns with the speed script, for 1.7% more area.
export ABC_AREA = 1
# The SDC sets its period through a Tcl variable, which the flow's own parser cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 943

# Floorplan
# The die is the L itself, a polygon, rather than a rectangle with the notch blocked. OpenROAD carries
# the polygon through rows, taps, the grid, placement and routing.
# Size: the outline fixed at RTL freeze, from the routed cells (15,218 um2) and macros (10,393 um2) at
# 52% of the L's core, with the bounding box kept at 250:190 and the notch at 40% x 45%. The core is
# inset 1.08 um, on the site grid (0.054 x 0.27 um), and holds 49,263 um2.
export DIE_AREA = 0 0 284.202 0 284.202 118.8 170.532 118.8 170.532 216.0 0 216.0
export CORE_AREA = 1.08 1.08 283.122 1.08 283.122 117.72 169.452 117.72 169.452 214.92 1.08 214.92
export POST_FLOORPLAN_TCL = $(VENC_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(VENC_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(VENC_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(VENC_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Global routing of the first placement used 16% of the resources without overflow, so the placer
# does not inflate cells for routability.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(VENC_FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(VENC_FLOW_DIR)/resize_pre.tcl
# Slew on the routed and extracted design came out up to 13% above the estimate that repair saw at
# global route (0.363 ns on a 0.32 ns limit), so repair aims 20% below the limit.
export SLEW_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(VENC_FLOW_DIR)/detail_place.tcl
export TNS_END_PERCENT = 100

# Clock tree
# BUFx12 gives about the insertion delay of the BUFx24 that the tool picks by itself (484 against
# 491 ps to the free registers at the slow corner) with smaller cells.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree builder's leaf clusters reach 50 um across. Where the flops of a gated group lie apart, the
# router took such a leaf net over 168 um of M2 to M4 with 82 vias, and its pins saw 168 ps of slew at
# the typical corner against 60 ps. Leaves here are held to 20 um, which the small gated trees of the
# register file do not follow: one of them still had a 27 x 15 um leaf and 111 ps in run 9.
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(VENC_FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(VENC_FLOW_DIR)/clock_post.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(VENC_FLOW_DIR)/grt_pre.tcl
# The stock arguments, named here since the last repair session on the global routes uses them too
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Setup slack on the worst path came out 17 ps worse after extraction than on the global routes in
# run 9, so repair on global routes aims 20 ps above zero.
export VENC_GRT_SETUP_MARGIN = 20
export PRE_DETAIL_ROUTE_TCL = $(VENC_FLOW_DIR)/route_pre.tcl
# The technology LEF has no antenna rules and the platform no diode, yet the antenna repair and
# check after global routing ran for over twenty minutes at this size. Skip both, and the repair after
# detailed routing too.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(VENC_FLOW_DIR)/final_pre.tcl

# Fill
# Decap and fillers go in before detailed routing, so the fill step after it has nothing to place.
export FILL_CELLS =
