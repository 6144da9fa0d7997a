include = ["signoff/rxfab.limits.toml", "signoff/rxfab_top.toml"]
name = "rxfab_eco"
design = "$eco_source/design.json"
patience = 2

# The patched sources and the change's layout; -D points them elsewhere.
[vars]
eco_source = "build/eco/source"
eco_top = "build/eco/rxfab"

# Release 1.3: the patched sources, resynthesized for the equivalence check, and the
# metal-only change of release 1.2's routed top.
[files]
synth = "build/eco/synth/rxfab/synth.v"
def = "$eco_top/final.def"
gds = "$eco_top/final.gds"

# MODES
# Release 1.2's constraints, and the exceptions that the change's spares take over from
# the registers that they stand for.
[[mode]]
name = "func"
sdc = ["sdc/rxfab/func.sdc", "eco/rxfab_1_3.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rxfab/shift.sdc", "eco/rxfab_1_3.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/rxfab/mbist.sdc", "eco/rxfab_1_3.sdc"]

# CROSSINGS
# The spare flop that holds bit 314 of the status word is a held word's bit like the
# registers of status_held_q, which the top's crossing list names.
[[crossing]]
scheme = "qualified"
from = ["spare_regs_east_sdf_1"]
reason = "bit 314 of the held status word (status_held_q[314] of the RTL), stable while the synchronised request that takes it is up"

# REGISTERS HELD IN SPARES
# The RTL comparison pairs registers by name, and the spares keep theirs, so it cannot pair
# the new registers with the spare flops that hold them; what they feed then rests on its
# random runs. equiv proves the netlist against the patched RTL's synthesis with every
# register paired.
[[retimed]]
registers = ["u_cfg_cdc.status_event_q[1]", "u_cfg_cdc.status_held_q[314]", "u_cfg_cdc.status_words[314]", "apb_lane_lock_lost[1]", "u_regs.irq_status_q[4]", "u_regs.irq_enable_q[4]"]
reason = "release 1.3 is a metal-only change: its five new registers (status_words[314] also under the RTL name apb_lane_lock_lost[1]) are spare scan flops named spare_*, which keep their instance names"

# FROZEN
# The change keeps every cell, pin and edge of release 1.2 and works in the metal layers alone.
# Left out, because the change must alter them: netlist and logic (the new function), and
# clock_tree (five spare flops join 1.2's leaf nets as sinks). The grid's layers and M7 with
# V6 are held, since no net that the change connects or cuts runs on M7. Release 1.2's layout
# is compared through its DEF, which sign-off's own session can read.
[frozen]
start = "build/rxfab/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "release 1.3 is a metal-only change of release 1.2's routed top, made with its spare cells"

# GOALS
# No cell is added, removed, moved or resized. Rerouted nets stay within the nets that the
# change connects or cuts, as its stages count them. Setup and hold stay within 1 ps of
# release 1.2's release figures in runs/signoff.csv (0.071629 and 0.008782 ns), throughput
# as in 1.2.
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

[[goal]]
figure = "nets_rerouted"
max = 208

[[goal]]
figure = "setup_slack_ns"
min = 0.070629

[[goal]]
figure = "hold_slack_ns"
min = 0.007782

[[goal]]
figure = "bench_core_cycles_per_block"
max = 7.0103
