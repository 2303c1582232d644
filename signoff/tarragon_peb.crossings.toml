# ============================================================================
# tarragon_peb.crossings.toml : clock-domain crossings of the block
# ============================================================================

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Reset inputs
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "eth_rst_n", "apb_rst_n"]
to     = ["u_core_reset_sync.chain", "u_eth_reset_sync.chain", "u_apb_reset_sync.chain", "u_apb_core_reset_sync.chain"]
modes  = ["func"]
stages = 3
reason = "each reset input is asynchronous at the pin and enters the three-stage reset synchroniser chain of its own domain; apb_rst_n also enters one in the core domain, which holds the core side of the settings handshake off while the APB domain is in reset"

# Domain resets into other domains
[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.chain[2]", "u_eth_reset_sync.chain[2]", "u_apb_reset_sync.chain[2]"]
modes  = ["func"]
reason = "a synchronised domain reset reaches another domain only through a two-flop synchroniser, which clears the far side of a FIFO, withdraws a capture handshake, clears the core-reset bits of the STATUS copy or clears the session"

# FIFO reset echoes
[[crossing]]
scheme = "reset"
from   = ["u_tx_fifo.u_rd_reset_sync.stage", "u_tx_fifo.u_wr_reset_sync.stage", "u_frame_store.u_rd_reset_sync.stage"]
modes  = ["func"]
reason = "the synchronised copy of the far side's reset is echoed back through a two-flop synchroniser, so that a side clears its published pointers only once the other side is held"

# ----------------------------------------------------------------------------
# Transmit FIFO, core to eth
# ----------------------------------------------------------------------------
# Pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "Gray-coded write and read pointers, each into a two-flop synchroniser on the other side"

# Storage words
[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.storage"]
to     = ["u_mac_tx_port.mac_tx_data", "u_mac_tx_port.mac_tx_sop", "u_mac_tx_port.mac_tx_eop", "u_mac_tx_port.mac_tx_empty", "u_mac_tx_port.skid_beat"]
reason = "FIFO words are read in the eth domain at the read pointer, which advances only behind the synchronised Gray write pointer, so a slot is exposed only after its write"

# ----------------------------------------------------------------------------
# Receive frame store, eth to core
# ----------------------------------------------------------------------------
# Counts and pointer
[[crossing]]
scheme = "synchroniser"
from   = ["u_frame_store.frames_gray", "u_frame_store.bad_gray", "u_frame_store.rd_gray"]
reason = "Gray-coded committed frame count, bad frame count and read pointer, each into a two-flop synchroniser"

# Clear handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_frame_store.clear_request", "u_frame_store.clear_done"]
reason = "request and acknowledge handshake of the eth-side clear, each level through a two-flop synchroniser; after the request falls the read side keeps its clear until the cleared frame and bad counts read 0 through their own synchronisers, so no margin rests on the request arriving after the counts"

# Scan chain ends
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "eth-domain flops that end scan chains drive scan_out, which is timed against core_clk in functional mode but left open by the chip and used only in shift; which flops end the chains follows the placement, so the entry names every source and only the scan_out ports"

# Storage words
[[crossing]]
scheme = "qualified"
from   = ["u_frame_store.storage"]
to     = ["u_frame_store.rd_data", "u_frame_store.rd_sop", "u_frame_store.rd_eop", "u_frame_store.rd_empty", "u_frame_store.rd_in_frame", "u_frame_store.frames_read"]
reason = "stored beats are fetched in the core domain only while the synchronised Gray count of committed frames is ahead, so every beat of a counted frame was written before the fetch"

# ----------------------------------------------------------------------------
# Settings, APB to core
# ----------------------------------------------------------------------------
# Handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_settings_sync.request", "u_apb_regs.u_settings_sync.acknowledge", "u_apb_regs.u_settings_sync.reload_request"]
reason = "four-phase request and acknowledge of the settings bundle, and the core's reload request after its reset, each level through a two-flop synchroniser"

# Held settings
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_settings_sync.holding"]
to     = ["u_apb_regs.u_settings_sync.cfg_value"]
reason = "held settings bundle, loaded only while the request is low and copied by the core only on its synchronised request"

# ----------------------------------------------------------------------------
# Counter snapshot and status, core to APB
# ----------------------------------------------------------------------------
# Handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_snapshot_sync.request", "u_apb_regs.u_snapshot_sync.acknowledge", "u_apb_regs.u_status_sync.request", "u_apb_regs.u_status_sync.acknowledge"]
reason = "four-phase request and acknowledge of the snapshot and status captures, each level through a two-flop synchroniser"

# Held copies
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_snapshot_sync.holding", "u_apb_regs.u_status_sync.holding"]
to     = ["u_apb_regs.u_snapshot_sync.dst_value", "u_apb_regs.u_status_sync.dst_value"]
reason = "counter and status values held in the core domain until the request falls, copied by the APB side only on its synchronised acknowledge"
