# Bigfork-ILF, ECO 1: the limits of bigfork_ilf, from the specification. Flat ASAP7 block, one clock.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
corner = "SS"                  # every target at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 2.0 # line-buffer macros
macro_mw.fakeram_256x64 = 1.0  # above-row edge parameters
macro_mw.fakeram7_128x64 = 1.0 # previous CTU's right-hand columns

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS, FUNCTIONAL AND BIST
[[timing.port]]
name = "rec_*"                 # reconstruction engine abuts the block
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "side_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "fsw_*"                 # frame-store writer sits across a channel
modes = ["func", "bist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "*"                     # register port, reset and test pins
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"                     # tester pins through the SoC test access, 40% of the shift period
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND BIST
[[goal]]
figure = "cycles_per_unit"     # sustained workload: cycles per 8x8 luma block with its chroma
value = "bench_workload_cycles / bench_workload_units"
max = 32

[[goal]]
figure = "bench_bist_cycles"   # all 21 macros
max = 29999

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"        # die 406.512 x 205.200 um: frozen netlist at 52%, 2:1, 2.16 um margin
max = 83417
