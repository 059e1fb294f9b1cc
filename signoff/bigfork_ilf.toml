include = "signoff/bigfork_ilf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# RELEASE 1.1 TARGETS
# Clock gating of the register banks removes hold muxes and the clock power of idle banks. No cycle
# changes, so the workload and BIST counts stay exactly those of 1.0.
[[goal]]
figure = "synth_cells"
max = 82000

[[goal]]
figure = "power_mw"
max = 125.0

[[goal]]
figure = "logic_power_mw"        # all but the macros
value = "power_mw - macro_power_mw"
max = 26.5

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

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# RELEASE 1.2 TARGETS
# Area recovery in scan, the scan-enable tree and hold repair, at no cost in power. The counts of routed
# cells, hold buffers and scan-enable buffers are the project's own (make cell-count).
[[goal]]
figure = "cell_area_um2"
max = 14800

[[goal]]
figure = "power_mw"              # release 1.1's figure
max = 119.5

[[goal]]
figure = "logic_power_1_2_mw"    # release 1.1's figure
value = "power_mw - macro_power_mw"
max = 21.2

[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "clock_skew_ns"
max = 0.080
