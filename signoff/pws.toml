include = ["signoff/pws.limits.toml", "signoff/pws.common.toml"]

[vars]
final = "build/flow/6_final"

[files]
synth = "build/flow/orfs/results/asap7/pws/base/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"
