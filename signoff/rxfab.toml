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
# Release 1.4 recovers leakage and area only from slack above these margins, and power at
# the workload stays at or under release 1.3's (37.7906 mW in runs/signoff.csv).
[[goal]]
figure = "setup_slack_ns"
min = 0.065

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "power_mw"
max = 37.7906
