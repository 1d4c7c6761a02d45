kind = "block"
kit = "asap7"
cells = 100000                     # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3                    # per rail, SRAMs at 4.5 mW each (estimate)

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power.macro_mw]                   # 4 mW per SRAM at 900 MHz, scaled to 1 GHz and rounded up; an estimate
fakeram_256x64 = 4.5
fakeram_256x128 = 4.5
fakeram7_2048x39 = 4.5
fakeregfile_64x64 = 4.5

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0                    # 1 GHz speed grade, the 2.0 GS/s sample clock divided by two
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 5.0                    # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["smp_*", "core_rst_n"]     # west, the equalizer
modes = ["func"]
input_ns = [0.05, 0.5]

[[timing.port]]
name = ["rec_*"]                   # east, the media manager
modes = ["func"]
input_ns = [0.05, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["apb_*"]                   # south, APB4
modes = ["func"]
input_ns = [0.05, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["scan_*"]                  # south, test ports at rest
modes = ["func"]
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.05, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_samples_per_cycle" # two samples every cycle across a sector
min = 2.0

[[goal]]
figure = "bench_latency_cycles"    # sample to decision
max = 33

# OUTLINE
# The outline of release 1.x, so the speed grade drops into the same slot: 152.604 x 243.000 um die.
[[goal]]
figure = "die_area_um2"
min = 37082.0
max = 37084.0
