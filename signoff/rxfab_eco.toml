include = ["signoff/rxfab.limits.toml", "signoff/rxfab_top.toml"]
name = "rxfab_eco"
design = "$eco_source/design.json"

# The patched sources; -D points them elsewhere.
[vars]
eco_source = "build/eco/source"

# Release 1.1: the patched sources, resynthesized for the equivalence check, and the ECO of
# release 1.0's routed top.
[files]
synth = "build/eco/synth/rxfab/synth.v"
def = "build/eco/rxfab/final.def"
gds = "build/eco/rxfab/final.gds"

[frozen]
start = "build/rxfab/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO of release 1.0's routed top, which keeps every placed cell, pin and edge"
