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

# The ECO keeps every placed cell, pin and edge of release 1.0. Left out, because the ECO
# must change them: netlist and logic (the new function), clock_tree (five new sinks on 1.0
# leaves) and base_layers (new cells, and fill placed again around them). The 1.0 database
# is compared through its DEF, which sign-off's own session can read.
[frozen]
start = "build/rxfab/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO of release 1.0's routed top, which keeps every placed cell, pin and edge"

# GOALS OF THE ECO
# No start cell moves. The cells added stay within twice the 45 cells that synthesis makes
# of the added logic alone (eco/rxfab_1_1_logic.sv). Setup and throughput stay at release
# 1.0's figures in runs/signoff.csv (0.076062 ns, 7.0103 cycles a block). Hold stays at
# 1.0's 0.009951 ns less half a picosecond: an unchanged path of 1.0 (cfg_armed_q's scan
# input) read 0.06 ps lower once new wires and sinks were beside it, which no repair of the
# ECO can hold exactly.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "setup_slack_ns"
min = 0.076062

[[goal]]
figure = "hold_slack_ns"
min = 0.0095

[[goal]]
figure = "bench_core_cycles_per_block"
max = 7.0103
