include = "signoff/bigfork_ilf_eco1.limits.toml"
design = "build/eco1/design.json"
patience = 3

# The ECO's layout, and the patched RTL as synthesized in its own build folder.
[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/bist_fault_pkg.sv", "tb/models/sram_behavior.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/bist_fault_pkg.sv", "tb/models/sram_behavior.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/bist_fault_pkg.sv", "tb/models/sram_behavior.sv", "tb/models/fakeram7_128x64.sv"]

# DEBLOCK_OFF RUNS
# The patched bench's runs of the change. The design description holds the twelve runs of the base,
# the most that a bench may have, so these six run as a second bench of the same top.
[[extra_bench]]
top = "bigfork_ilf_tb"
files = ["build/eco1/src/tb/models/bist_fault_pkg.sv", "build/eco1/src/tb/bigfork_ilf_tb.sv"]
plusargs = [
    "+test=deblock_off +cases=build/eco1/src/tests/cases",
    "+test=deblock_cleared +cases=build/eco1/src/tests/cases",
    "+test=deblock_write +cases=build/eco1/src/tests/cases",
    "+test=deblock_reset +cases=build/eco1/src/tests/cases",
    "+test=deblock_bist +cases=build/eco1/src/tests/cases",
    "+test=deblock_regs +cases=build/eco1/src/tests/cases",
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register write-data bits that no register field uses"

[[allow]]
what = "unread_input"
names = ["side_data[0]", "side_data[1]", "side_data[2]"]
reason = "the records' coded-block flags are carried on the link and do not grade edges in AVS3"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan and global placement"

# METAL-ONLY CHANGE
# Placement, the base layers (every cell and fill cell in its place), ports, pins and outline are
# those of the base's final database. The netlist, logic and clock tree are not kept: the change
# connects spare cells, and its two flops join the register bank leaves as new sinks.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "a metal-only ECO on the base's spare cells: it routes the nets it connects on M2 to M5 and takes their old wires off M1 to M6, so M1 to M6 and V1 to V5 change and the layers listed are held"

# RELEASE 1.3 ECO TARGETS
# No cell is added, removed, moved or resized, only the nets that the change connects are routed
# again, and the counts and power of release 1.2 stand with the control at 0.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"        # the nets that the change connects, as the plan counts them
max = 51

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 119.5

[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "clock_skew_ns"
max = 0.080

[[goal]]
figure = "bench_workload_cycles"
min = 96623
max = 96623

[[goal]]
figure = "bench_workload_units"
min = 3840
max = 3840

[[goal]]
figure = "bench_bist_cycles"
min = 5139
max = 5139
