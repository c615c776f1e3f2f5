# Coucal-VENC sign-off configuration
include = "signoff/venc.limits.toml"
design = "design.json"

[vars]
flow_variant = "base"

[files]
synth = "build/flow/results/asap7_m7/venc/$flow_variant/1_2_yosys.v"
odb = "build/flow/results/asap7_m7/venc/$flow_variant/6_final.odb"
gds = "build/flow/results/asap7_m7/venc/$flow_variant/6_final.gds"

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

# Hand-off text views, committed and written again by make handoff before every sign-off
[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/handoff/base/*.lef"

[[rebuilt]]
committed = "views/*.def"
built = "build/flow/handoff/base/*.def"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/handoff/base/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/flow/handoff/base/*.sdc"
