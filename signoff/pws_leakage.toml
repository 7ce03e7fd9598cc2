include = ["signoff/pws.limits.toml", "signoff/pws.common.toml"]

[vars]
final = "build/flow/leakage/6_final"

[files]
synth = "build/flow/orfs/results/asap7/pws/base/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = [
  "V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9",
  "Pad",
]
reason = "release 1.1 swaps the threshold flavour of cells of the routed release 1.0 block, so every cell keeps its place and outline and the wires, vias and fill stay as routed"

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 215.3

[[goal]]
figure = "ir_drop_pct"
max = 2.52

# standard-cell leakage, at least 40% below release 1.0's 3.063 mW (sign-off power check on the r13 build of 1.0,
# 6.157 mW of leakage less the register files' 24 x 128.9 uW from their typical-only Liberty view, an estimate)
[[goal]]
figure = "standard_cell_leakage_mw"
value = "leakage_power_mw - 3.0936"
max = 1.837
