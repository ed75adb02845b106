include = "signoff/walpole_arq.limits.toml"
name = "walpole_arq-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/walpole_arq.v"
odb = "build/$variant/final/walpole_arq.odb"
gds = "build/$variant/final/walpole_arq.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
