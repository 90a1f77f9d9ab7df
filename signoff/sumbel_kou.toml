# ============================================================================
# sumbel_kou.toml
# Sign-off configuration of the sumbel_kou block
# ============================================================================

include = "signoff/sumbel_kou.limits.toml"
design  = "design.json"

[files]
synth = "build/sumbel_kou/1_synth.v"
odb   = "build/sumbel_kou/6_final.odb"
gds   = "build/sumbel_kou/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/sumbel_kou.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sumbel_kou.sdc"]

# Port budgets outside the specification's functional ones: scan data in
# both modes, and the functional ports while the block shifts

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["s_ingest_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = ["m_sorted_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Macros

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# Constant outputs and unread inputs

[[allow]]
what   = "constant_output"
names  = ["m_sorted_tkeep[0]", "m_sorted_tkeep[1]", "m_sorted_tkeep[2]", "m_sorted_tkeep[3]", "m_sorted_tkeep[4]", "m_sorted_tkeep[5]", "m_sorted_tkeep[6]", "m_sorted_tkeep[7]", "m_sorted_tkeep[8]", "m_sorted_tkeep[9]", "m_sorted_tkeep[10]", "m_sorted_tkeep[11]", "m_sorted_tkeep[12]", "m_sorted_tkeep[13]", "m_sorted_tkeep[14]", "m_sorted_tkeep[15]"]
reason = "the lower entry of every output beat is always valid, so its 16 TKEEP bits are tied high"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset bits are ignored"

# Clock-domain crossings and asynchronous inputs

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["presetn", "rst_n"]
reason = "scan_mode bypasses both reset synchronizers, so in shift the reset pins reach the registers directly and are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_hold_sync.data_in[0]", "u_apb.u_request_sync.data_in[0]", "u_apb.u_status_bridge.u_acknowledge_sync.data_in[0]"]
reason = "CTRL.HOLD into clk, the snapshot request into pclk and its acknowledge back into clk, each through a two-flop kou_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "core reset, asserted asynchronously and released through kou_reset_sync on clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
reason = "APB reset, asserted asynchronously and released through kou_reset_sync on pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.snapshot_batches", "u_apb.snapshot_puts", "u_apb.snapshot_host_puts", "u_apb.snapshot_malformed", "u_apb.snapshot_ties", "u_apb.snapshot_batch_cycles", "u_apb.snapshot_status"]
to     = ["u_apb.copy_batches", "u_apb.copy_puts", "u_apb.copy_host_puts", "u_apb.copy_malformed", "u_apb.copy_ties", "u_apb.copy_batch_cycles", "u_apb.copy_status"]
reason = "counter snapshot held in clk until acknowledged, copied in pclk on the rising edge of the synchronized request"
