# ---------------------------------------------------------------------------
# tdma.limits.toml    Carballo-TDMA sign-off limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

# Macro power for the drop analysis
[power.macro_mw]
fakeram_256x128   = 4.0
fakeram7_64x256   = 2.0
fakeram_256x64    = 2.0
fakeregfile_64x64 = 2.0
fakeregfile_32x46 = 2.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs: one dma_clk period

[[timing.clock]]
name           = "dma_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

# Scan shift runs both clocks at 100 MHz
[[timing.clock]]
name           = ["dma_clk", "fabric_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.060]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# North edge, scratchpad streams
[[timing.port]]
name      = ["spw_*", "spr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# South edge, AXI4 manager, ATS and page-request links
[[timing.port]]
name      = ["axi_*", "ats_*", "prq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# West edge, AHB-Lite subordinate and interrupt
[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan, clock and reset ports in the functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Sustained workload, both directions at once, faults and replays included
[[goal]]
figure = "bench_read_lines_per_cycle"
min    = 0.99

[[goal]]
figure = "bench_write_lines_per_cycle"
min    = 0.99

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Die of the base outline: 4:1, sized for 42% starting utilization of the
# netlist; the cap leaves room for a netlist of about 97,500 cells.
[[goal]]
figure = "die_area_um2"
max    = 61400
