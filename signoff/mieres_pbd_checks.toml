[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_ack", "u_ahb_regs.snap_req"]
reason = "request and acknowledge levels of the configuration and snapshot handshakes, into pbd_sync in the manager"

[[crossing]]
scheme = "synchroniser"
from = ["u_hyp_mgr.cfg_req", "u_hyp_mgr.snap_ack", "u_hyp_mgr.accept"]
reason = "request and acknowledge levels of the configuration and snapshot handshakes, and the level that the compute side holds a configuration copy, into pbd_sync in the AHB registers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_hold"]
reason = "configuration holding register, stable from before the acknowledge until the request falls and loaded by the manager only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_hyp_mgr.snap_hold"]
reason = "counter snapshot, stable from before the acknowledge until the request falls and loaded by the AHB registers only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "compute reset, asserted asynchronously and released through a two-flop synchronizer"

# A reset chain needs two stages. AMBA releases the fabric reset synchronously
# to ahb_hclk, so one retiming flop serves and keeps the first transfer after
# release. The bench's reset runs cover it.
[[crossing]]
scheme = "other"
from = ["ahb_hresetn"]
modes = ["func"]
reason = "fabric reset, asserted asynchronously and released synchronously to ahb_hclk by AMBA, retimed by one flop"

# In the shift mode scan_mode holds both synchronized resets inactive at the
# synchronizers' outputs, but the reset ports still reach the synchronizer
# stages, which are not scan flops.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_compute.stage"]
modes = ["shift"]
reason = "compute reset into its two-flop synchronizer in the shift mode, whose output scan_mode holds inactive"

[[crossing]]
scheme = "other"
from = ["ahb_hresetn"]
to = ["u_reset_sync_fabric.stage"]
modes = ["shift"]
reason = "fabric reset into its retiming flop in the shift mode, whose output scan_mode holds inactive; released synchronously to ahb_hclk by AMBA"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[1] alone tells a transfer from IDLE and BUSY, and no register has a field above bit 25"
