include = "signoff/pauillac_isp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pauillac_isp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/pauillac_isp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pauillac_isp_shift.sdc"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the two-flop chain of its own isp_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives the resets of every flop directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.host_req", "u_bridge.host_in_reset"]
reason = "request line and host reset state, into u_bridge.u_sync_req and u_bridge.u_sync_host_reset on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.comp_ack", "u_bridge.comp_in_reset", "u_ctrl.irq"]
reason = "acknowledge line, compute reset state and interrupt level, into u_sync_ack, u_sync_comp_reset and u_sync_irq on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.host_addr", "u_bridge.host_wdata", "u_bridge.host_write"]
reason = "request payload, loaded before the request rises and held while it is high; clk captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.comp_rdata", "u_bridge.comp_err"]
reason = "answer payload, loaded before the acknowledge rises and held while it is high; hclk reads it on the synchronized acknowledge"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite burst type, protection and lock carry nothing that the slave needs, and NONSEQ and SEQ are served alike, so only htrans[1] tells a transfer from IDLE or BUSY: every beat is served on its own, as the interface specifies"

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; the RTL reads no scan input and ties the scan outputs low"

# KIT VIEWS
# The layout flow routes with the kit's own technology LEF, whose via rules and TopMetal1 spacing table the
# platform's older copy lacks. The sign-off reads the same LEFs, so that it loads the flow's DEF as routed.

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# DECKS
# The extra rules are left to a release run, as the sign-off does for a block of this size.

[decks]
extra_rules = false
