include = ["signoff/rxfab.limits.toml", "signoff/rxfab_top.toml"]
name = "rxfab_trial"
design = "design.json"

# The routed top and the trial's copy of it; -D points them elsewhere.
[vars]
top = "build/rxfab"
trial = "build/rxfab_trial"

# A copy of the routed top with one revision bit's read input moved to its spare revision
# tie (make spare-tie-trial). It is no release, and only the frozen check is run on it.
[files]
synth = "build/synth/rxfab/synth.v"
def = "$trial/trial.def"
gds = "$top/final.gds"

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

# FROZEN
# A metal-only change keeps every cell, pin and edge of the routed top. The netlist and
# logic change by the moved input. M7 and above are held, since the trial routes on M2 to M6.
[frozen]
start = "$top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "a metal-only change of the routed top that connects a spare revision tie"

# GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
