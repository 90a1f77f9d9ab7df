# ============================================================================
# sumbel_kou_rev2.toml
# Sign-off configuration of the rev2 functional ECO
# ============================================================================

include = "signoff/sumbel_kou.limits.toml"
name    = "sumbel_kou_rev2"
design  = "build/sumbel_kou_rev2/source/design.json"

[files]
synth = "build/sumbel_kou_rev2/1_synth.v"
odb   = "build/sumbel_kou_rev2/6_final.odb"
gds   = "build/sumbel_kou_rev2/6_final.gds"

# Release 1.5's finished database is the start of the ECO

[frozen]
start  = "build/sumbel_kou/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "revision 0x02 is a functional ECO on release 1.5's layout, which keeps its pins, outline and every placed cell except the gates that the patch removes"
# The gates that only the release's read-data, error and acknowledge cones
# used, which the patch replaces and removes (the eco::remove_cell lines that
# scripts/eco_patch.py writes). A name missing here, or one that no longer
# matches, fails the frozen check.
except = [
    "_090370_", "_090371_", "_090372_", "_090373_", "_090383_", "_090386_", "_090387_", "_090388_",
    "_090389_", "_090390_", "_090392_", "_090394_", "_090396_", "_090397_", "_090398_", "_090399_",
    "_090403_", "_090406_", "_090407_", "_090408_", "_090409_", "_090411_", "_090412_", "_090413_",
    "_090414_", "_090415_", "_090418_", "_090419_", "_090421_", "_090422_", "_090423_", "_090424_",
    "_090425_", "_090426_", "_090427_", "_090428_", "_090429_", "_090431_", "_090433_", "_090434_",
    "_090435_", "_090437_", "_090438_", "_090439_", "_090440_", "_090442_", "_090443_", "_090444_",
    "_090445_", "_090446_", "_090447_", "_090448_", "_090449_", "_090450_", "_090451_", "_090453_",
    "_090454_", "_090455_", "_090456_", "_090457_", "_090458_", "_090459_", "_090460_", "_090461_",
    "_090462_", "_090463_", "_090465_", "_090466_", "_090467_", "_090468_", "_090469_", "_090470_",
    "_090471_", "_090472_", "_090473_", "_090474_", "_090475_", "_090476_", "_090477_", "_090478_",
    "_090479_", "_090480_", "_090481_", "_090482_", "_090483_", "_090484_", "_090485_", "_090486_",
    "_090487_", "_090488_", "_090489_", "_090490_", "_090491_", "_090492_", "_090493_", "_090494_",
    "_090495_", "_090496_", "_090497_", "_090498_", "_090499_", "_090500_", "_090501_", "_090504_",
    "_090505_", "_090506_", "_090507_", "_090508_", "_090509_", "_090510_", "_090511_", "_090512_",
    "_090513_", "_090514_", "_090515_", "_090516_", "_090517_", "_090518_", "_090519_", "_090520_",
    "_090521_", "_090522_", "_090523_", "_090524_", "_090525_", "_090526_", "_090527_", "_090528_",
    "_090529_", "_090530_", "_090531_", "_090532_", "_090533_", "_090534_", "_090535_", "_090536_",
    "_090537_", "_090538_", "_090539_", "_090540_", "_090541_", "_090542_", "_090543_", "_090544_",
    "_090545_", "_090546_", "_090547_", "_090548_", "_090549_", "_090550_", "_090551_", "_090552_",
    "_090553_", "_090554_", "_090555_", "_090556_", "_090557_", "_090558_", "_090559_", "_090560_",
    "_090561_", "_090562_", "_090563_", "_090564_", "_090565_", "_090566_", "_090567_", "_090568_",
    "_090569_", "_090570_", "_090571_", "_090572_", "_090573_", "_090574_", "_090575_", "_090576_",
    "_090577_", "_090578_", "_090579_", "_090580_", "_090581_", "_090582_", "_090583_", "_090584_",
    "_090585_", "_090586_", "_090587_", "_090588_", "_090589_", "_090590_", "_090591_", "_090592_",
    "_090593_", "_090594_", "_090595_", "_090596_", "_090597_", "_118240_", "_118241_", "_118242_",
    "_118243_", "_118244_", "_118245_", "_118246_", "_118247_", "_118248_", "_118249_", "_118250_",
    "place7083", "place7215", "place7461", "place7462", "place7463", "place7464", "place7465", "place7466",
    "place7467", "place7468", "place7470", "place7471", "place7656", "place7657", "place8293", "_118265_"
]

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
from   = ["u_apb.snapshot_batches", "u_apb.snapshot_puts", "u_apb.snapshot_host_puts", "u_apb.snapshot_malformed", "u_apb.snapshot_ties", "u_apb.snapshot_batch_cycles", "u_apb.snapshot_max_batch_cycles", "u_apb.snapshot_status"]
to     = ["u_apb.copy_batches", "u_apb.copy_puts", "u_apb.copy_host_puts", "u_apb.copy_malformed", "u_apb.copy_ties", "u_apb.copy_batch_cycles", "u_apb.copy_max_batch_cycles", "u_apb.copy_status"]
reason = "counter snapshot held in clk until acknowledged, copied in pclk on the rising edge of the synchronized request"

# Goals of the ECO on the frozen check's figures. The patch's own synthesized
# difference is 608 cells (512 gates and 96 registers: the cones of the 34
# changed and 96 new registers in the patched netlist that the layout does not
# hold, scripts/eco_patch.py's synthesized_difference_cells), so the layout may
# add at most twice that, repair buffers included. Rerouted nets are bounded
# at five for each of the 608 cells (3,040), an SDF register's pin count (D,
# SI, SE, CLK and QN); the first trial on the release's database rerouted
# 1,605 nets for 619 added cells, 2.6 a cell. No release cell moves.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1216

[[goal]]
figure = "nets_rerouted"
max    = 3040
