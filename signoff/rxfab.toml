include = ["signoff/rxfab.limits.toml", "signoff/rxfab_top.toml"]
design = "design.json"

[files]
synth = "build/synth/rxfab/synth.v"
def = "build/rxfab/final.def"
gds = "build/rxfab/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/rxfab/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rxfab/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/rxfab/mbist.sdc"]
