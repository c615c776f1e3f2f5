# Coucal-VENC strap track ECO sign-off configuration
include = "signoff/venc.limits.toml"
name = "venc-straps"
design = "design.json"

# The ECO's database, with the netlist synthesized for release 1.0
[files]
synth = "build/flow/results/asap7_m7/venc/base/1_2_yosys.v"
odb = "build/flow/results/asap7_m7/venc/straps/6_final.odb"
gds = "build/flow/results/asap7_m7/venc/straps/6_final.gds"

# Metal only: every cell, connection, place, pin and the outline as in release 1.0's final database
[frozen]
start = "build/flow/results/asap7_m7/venc/base/6_final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the strap track ECO reroutes signal wires away from the top's M7 strap tracks and changes nothing else"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The seven-metal platform that scripts/make_platform.tcl writes
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/venc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/venc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with scan_out tied low"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized on both edges by two flops in the core clock and two in the fabric clock"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_core_sync.u_sync.first_stage"]
modes = ["func"]
reason = "fabric reset pin into the two-flop reset synchronizer that holds the bridge's core end in reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan, and the tester holds the core reset steady through the shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_toggle"]
reason = "request toggle of the register bridge, two flops in the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "access held in fabric registers from the toggle until the acknowledge; the core takes it when the synchronized request toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_toggle"]
reason = "acknowledge toggle of the register bridge, two flops in the fabric clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_rdata", "u_regs.resp_error"]
reason = "response held in core registers until the next request; the fabric takes it when the synchronized acknowledge ends the wait"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_idle", "u_regs.status_commit_pending", "u_regs.irq_level"]
reason = "STATUS.IDLE, STATUS.COMMIT_PENDING and the interrupt level, each a core register into its own two-flop synchronizer"

# Ports that the function does not read or drive
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite burst and protection carry no meaning for this slave, and htrans[1] alone tells an access from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["pix_tdata[15]", "pix_tdata[14]", "pix_tdata[13]", "pix_tdata[12]",
         "pix_tdata[31]", "pix_tdata[30]", "pix_tdata[29]", "pix_tdata[28]",
         "pix_tdata[47]", "pix_tdata[46]", "pix_tdata[45]", "pix_tdata[44]",
         "pix_tdata[63]", "pix_tdata[62]", "pix_tdata[61]", "pix_tdata[60]"]
reason = "each beat carries four 12-bit samples in 16-bit containers, and the top four bits of a container are not read"

# Cells that the scan stitch adds
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the fabric clock to the core clock"

# Hand-off text views of the ECO, committed and written again by make handoff-straps
[[rebuilt]]
committed = "views/straps/*.lef"
built = "build/flow/handoff/straps/*.lef"

[[rebuilt]]
committed = "views/straps/*.def"
built = "build/flow/handoff/straps/*.def"

[[rebuilt]]
committed = "views/straps/*.lib"
built = "build/flow/handoff/straps/*.lib"

[[rebuilt]]
committed = "views/straps/*.sdc"
built = "build/flow/handoff/straps/*.sdc"
