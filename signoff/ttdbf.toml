include = ["signoff/ttdbf.limits.toml", "signoff/ttdbf.common.toml"]
design = "design.json"

[files]
synth = "build/ttdbf/1_synth.v"
odb = "build/ttdbf/6_final.odb"
gds = "build/ttdbf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttdbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttdbf_shift.sdc"]
