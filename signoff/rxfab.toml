include = ["signoff/rxfab.limits.toml", "signoff/rxfab_top.toml"]
design = "design.json"

[files]
synth = "build/synth/rxfab/synth.v"
def = "build/rxfab/final.def"
gds = "build/rxfab/final.gds"
