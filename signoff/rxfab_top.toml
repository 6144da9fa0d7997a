patience = 2

# The lane's timing views, one for each corner role; -D points them elsewhere.
[vars]
lane_slow = "build/rxlane/rxlane_slow.lib"
lane_typical = "build/rxlane/rxlane_typical.lib"
lane_fast = "build/rxlane/rxlane_fast.lib"

# Bench run whose activity gives power
workload = "test=workload"

# POWER
# The bumps, VDD and VSS alternating at 50 um over the die, are taken from the power grid
# stage's bump list (build/rxfab/bumps.tsv, for the 374.76 x 110.70 um die) and move with the
# die height. Each bump's 16 um pad lands on the M9 strap of its net, fed here at five points
# 3 um apart along that strap.
# A lane counts with its standard cells' power in its own workload run (2.34 mW on the lane's
# routed layout) and its three register files at the specification's 0.6 mW each at full
# access; make lane-power derives the figure from the lane's current run and fails when this
# one is more than 1% away. The lane's own run counts the macros' stand-in Liberty instead
# (4.9 mW each).
[power]
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.rxlane = 4.14
sources.VDD = [["M9", 35.580, 24.350], ["M9", 35.580, 27.350], ["M9", 35.580, 30.350], ["M9", 35.580, 33.350], ["M9", 35.580, 36.350], ["M9", 85.580, 74.350], ["M9", 85.580, 77.350], ["M9", 85.580, 80.350], ["M9", 85.580, 83.350], ["M9", 85.580, 86.350], ["M9", 135.580, 24.350], ["M9", 135.580, 27.350], ["M9", 135.580, 30.350], ["M9", 135.580, 33.350], ["M9", 135.580, 36.350], ["M9", 185.580, 74.350], ["M9", 185.580, 77.350], ["M9", 185.580, 80.350], ["M9", 185.580, 83.350], ["M9", 185.580, 86.350], ["M9", 235.580, 24.350], ["M9", 235.580, 27.350], ["M9", 235.580, 30.350], ["M9", 235.580, 33.350], ["M9", 235.580, 36.350], ["M9", 285.580, 74.350], ["M9", 285.580, 77.350], ["M9", 285.580, 80.350], ["M9", 285.580, 83.350], ["M9", 285.580, 86.350], ["M9", 335.580, 24.350], ["M9", 335.580, 27.350], ["M9", 335.580, 30.350], ["M9", 335.580, 33.350], ["M9", 335.580, 36.350]]
sources.VSS = [["M9", 39.180, 74.350], ["M9", 39.180, 77.350], ["M9", 39.180, 80.350], ["M9", 39.180, 83.350], ["M9", 39.180, 86.350], ["M9", 89.180, 24.350], ["M9", 89.180, 27.350], ["M9", 89.180, 30.350], ["M9", 89.180, 33.350], ["M9", 89.180, 36.350], ["M9", 139.180, 74.350], ["M9", 139.180, 77.350], ["M9", 139.180, 80.350], ["M9", 139.180, 83.350], ["M9", 139.180, 86.350], ["M9", 189.180, 24.350], ["M9", 189.180, 27.350], ["M9", 189.180, 30.350], ["M9", 189.180, 33.350], ["M9", 189.180, 36.350], ["M9", 239.180, 74.350], ["M9", 239.180, 77.350], ["M9", 239.180, 80.350], ["M9", 239.180, 83.350], ["M9", 239.180, 86.350], ["M9", 289.180, 24.350], ["M9", 289.180, 27.350], ["M9", 289.180, 30.350], ["M9", 289.180, 33.350], ["M9", 289.180, 36.350], ["M9", 339.180, 74.350], ["M9", 339.180, 77.350], ["M9", 339.180, 80.350], ["M9", 339.180, 83.350], ["M9", 339.180, 86.350]]

# MACROS
[[macro]]
name = "rxlane"
lef = "build/rxlane/rxlane.lef"
gds = "build/rxlane/final.gds"
lib = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }

# The kit ships the register file with a typical view only, and a model with the wrong ports.
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["model/fakeregfile_32x46.sv"]

# PORT BUDGETS
# The specification's budgets hold in scan shift too.
[[timing.port]]
name = "phy_rxdata_*"
modes = ["shift"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "ad*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
# A lane's pins take both of its clocks. What crosses into a lane is synchronised inside it,
# and the lane's own sign-off checks those synchronisers.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane_*.core_rst_n"]
reason = "raw core reset of each lane partition, synchronised inside the lane"

[[crossing]]
scheme = "other"
from = ["u_cfg_cdc.cfg_core"]
to = ["u_lane_*.cfg_*"]
reason = "held configuration words. Inside the lane the enable is synchronised, and protocol and marker reach the recovered side from the lane's own held copy under a synchronised request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "asynchronous resets, released through a reset synchroniser in each domain that uses them"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so that the tester drives the resets"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*", "phy_rxelecidle_*"]
reason = "asynchronous lane inputs, synchronised inside the lane partition"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_lane_*.scan_in"]
modes = ["func", "mbist"]
reason = "scan links from a lockup latch into the next lane's segment, which only shift with scan_en at 1; in func and mbist the lane's flops take their functional input"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_request_q", "u_cfg_cdc.cfg_acknowledge_q", "u_cfg_cdc.status_request_q", "u_cfg_cdc.status_acknowledge_q"]
reason = "four-phase request and acknowledge of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_held_q", "u_cfg_cdc.status_held_q"]
reason = "held words, stable while the synchronised request that takes them is up, and after either reset the status word is taken again only once the acknowledge that the reset holds up has fallen"

# SCAN
# A lane reads its scan inputs only while scan_en is 1, which the lane's own equivalence
# check proves with scan_en held at 0, so the top compares the lanes with them held too.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_lane_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, through the lanes' scan inputs, and the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain crosses into or out of a lane, on the source's clock"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the protection attributes and the byte address bits are ignored, as the interface description states"

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file answers every access without wait states"
