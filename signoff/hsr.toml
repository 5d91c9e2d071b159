include = ["signoff/hsr.limits.toml", "signoff/hsr_power.toml", "signoff/hsr_crossings.toml"]
design = "design.json"
patience = 8

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/hsr/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/hsr/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/hsr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/hsr_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hsr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Constant output bits of the interface
[[allow]]
what = "constant_output"
names = ["road_data[30]"]
reason = "bit 30 of every road output word is 1: road words carry type 01 and trailers type 11 in bits 31 and 30"

[decks]
extra_rules = false

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Faults of this design, each planted in a copy of the project
[[fault]]
name = "withdrawn_macro_in_netlist"
build = "python3 tests/faults/plant_netlist_fault.py withdrawn $flow/results/ihp-sg13g2/hsr/base/6_final.v"
command = "python3 scripts/check_withdrawn_macro.py $flow/results/ihp-sg13g2/hsr/base/6_final.v"
says = "names RM_IHPSG13_1P_512x64_c2_bm_bist"
needs = ["$flow/results/ihp-sg13g2/hsr/base/6_final.v"]

[[fault]]
name = "bank_select_bit"
patch = "tests/faults/bank_select_bit.patch"
fails = "bench"

[[fault]]
name = "terminate_without_event"
patch = "tests/faults/terminate_event.patch"
fails = "bench"

[[fault]]
name = "broken_scan_chain"
build = "python3 tests/faults/plant_netlist_fault.py scan $flow/results/ihp-sg13g2/hsr/base/6_final.v"
command = "make --no-print-directory scan-shift-sim NETLIST=$flow/results/ihp-sg13g2/hsr/base/6_final.v"
says = "nothing takes its output"
needs = ["$flow/results/ihp-sg13g2/hsr/base/6_final.v"]
