# Macros, scan and crossings. Each configuration names the modes, since
# the modes carry the core period, and the power sources, since each layout
# has its own taps.

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan is stitched after the first global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched into sixteen chains after the first global placement"

# The pixel word carries twelve bits a lane in [11:0] and [27:16].
[[allow]]
what = "unread_input"
names = ["pix_tdata[12]", "pix_tdata[13]", "pix_tdata[14]", "pix_tdata[15]", "pix_tdata[28]", "pix_tdata[29]", "pix_tdata[30]", "pix_tdata[31]"]
reason = "the specification leaves bits [15:12] and [31:28] of a pixel beat unused"

# Asynchronous resets, released in their own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_sync_core.stage"]
reason = "core reset pin, released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_sync_ring.stage"]
reason = "ring reset pin, released through the ring's reset synchronizer"

# Each domain sees the other's reset state through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync_core.stage[1]", "u_rst_sync_ring.stage[2]"]
reason = "the other domain's synchronized reset, taken as data so that it clears this domain's end of the crossings synchronously"

# Single-bit controls and status between the core and the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.u_core.core_ready", "u_cfg_cdc.u_core.event_flag", "u_cfg_cdc.u_core.other_free", "u_cfg_cdc.u_core.reload_request", "u_cfg_cdc.u_core.transfer_ack", "u_cfg_cdc.u_ring.bist_start_toggle", "u_cfg_cdc.u_ring.transfer_request", "u_cfg_cdc.u_sync_bist_refused.q", "u_cfg_cdc.u_sync_frame_error.q", "u_cfg_cdc.u_sync_line_error.q", "u_front.u_pix_in.frame_active", "u_mbist.done", "u_mbist.fail", "u_mbist.running"]
reason = "levels, toggles and held event flags, each through a two-flop synchronizer"

# Words held stable while a synchronized strobe samples them
[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.u_ring.committed"]
to = ["u_cfg_cdc.u_core.cfg"]
reason = "the committed set is held while the transfer request toggle crosses, and the core loads a bank only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_map"]
to = ["u_cfg_cdc.u_ring.bist_fail_map"]
reason = "the fail map changes only while BIST runs and is sampled while the synchronized BIST_DONE is high"
