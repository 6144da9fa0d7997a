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

# GOALS
# The threshold-voltage swap takes only slack above these margins (release 1.3's top). The
# power and area recovery that was to keep power at the workload under release 1.3's is
# deferred, and the repairs add cells, so no power goal is set.
[[goal]]
figure = "setup_slack_ns"
min = 0.065

[[goal]]
figure = "hold_slack_ns"
min = 0.008
