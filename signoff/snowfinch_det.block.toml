# ------------------------------------------------------------------
# snowfinch_det.block.toml   memories, scan and crossings of the block
# ------------------------------------------------------------------

design = "design.json"

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after placement, and both test controls are 0 in function mode"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Commit, ring to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.commit_req"]
reason = "four-phase commit request, through u_commit_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.commit_shadow"]
to     = ["u_ring_node.cfg"]
reason = "the shadow is loaded only while the handshake is idle and held while the request is high; cfg takes it on the synchronised request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.commit_ack"]
reason = "commit acknowledge, through u_commit_ack_sync"

# Status, core to ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.status_req"]
reason = "four-phase status request, through u_status_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.status_shadow"]
to     = ["u_ring_node.status_copy"]
reason = "the status shadow is held while the request is high; the ring copy takes it on the synchronised request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.status_ack"]
reason = "status acknowledge, through u_status_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_running"]
reason = "core reset state for CORE_VALID, through u_core_reset_sync"

# Resets. In shift mode test_mode bypasses both reset synchronisers, so
# each port reset reaches every register of its domain.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through the two-flop reset_sync of its own clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode passes each port reset straight to its domain so that shifted zeros in a synchroniser cannot reset it; both resets are held inactive while shifting"
