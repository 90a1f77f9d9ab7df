# Sumbel-KOU sign-off limits, from the specification's targets

kind  = "block"
kit   = "asap7"
cells = 50000                      # the planned 50,000; the size bar is 1.5 times this

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

[power]
macro_mw = { fakeram7_256x256 = 1.5, fakeram_256x128 = 1.0, fakeram_256x64 = 0.6 }

[timing]
max_delay_ns = 1.25                # crossings and asynchronous inputs settle within one core period

# Clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.25              # 800 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0              # 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

# Port budgets

[[timing.port]]
name      = ["s_ingest_*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = ["m_sorted_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port, in every mode

[[timing.port]]
name    = ["clk", "pclk"]
driver  = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput of the sustained batch test

[[goal]]
figure = "bench_batch_cycles"
max    = 1850

# Outline fixed at RTL freeze: 247.296 x 176.640 um, 1.4 to 1, from 56% starting utilization

[[goal]]
figure = "die_area_um2"
min    = 43682.3
max    = 43682.4
