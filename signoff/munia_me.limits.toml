# Munia-ME limits, from the specification

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells, because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeregfile_64x64 = 0.6

# Scan shift clocks. The tester drives both clock ports at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift ports, at 20% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# West dispatcher ports
[[timing.port]]
name = ["cmd_*", "blk_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# North AXI4 read port
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# East result port
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# South register port, on cfg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Cycles per block over the 20-block run, scaled to 16 columns
[[goal]]
figure = "block_cycles_at_16_columns"
value = "bench_block_cycles * bench_columns / 16"
max = 2200

# Result latency after the block's last reference read
[[goal]]
figure = "bench_result_latency"
max = 29

# Outline at RTL freeze: the frozen netlist's cells and SRAMs at 46% of the
# core, with its 2 um margin, as a rectangle of aspect 1.0 to 1.25
[[goal]]
figure = "die_area_um2"
min = 33700
max = 33900
