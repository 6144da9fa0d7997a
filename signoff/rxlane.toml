include = "signoff/rxlane.limits.toml"
design = "designs/rxlane.json"

# Bench run whose activity gives power
[vars]
workload = "test=workload"

[files]
synth = "build/synth/rxlane/synth.v"
def = "build/rxlane/final.def"
gds = "build/rxlane/final.gds"

# Each workload's run prints the bounds of its steady state.
[power]
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/rxlane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rxlane/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/rxlane/mbist.sdc"]

# MACROS
# The kit ships the register file with a typical view only, and a model with the wrong ports.
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["model/fakeregfile_32x46.sv"]

# PORT BUDGETS
# The lane's share of the top's budgets, the same in every mode.
[[timing.port]]
name = "phy_rxdata*"
input_ns = [0.0, 0.85]

[[timing.port]]
name = ["mk_flag", "lvl_low", "lvl_high", "ofl_warn", "rd_short", "rd_err"]
output_ns = [0.0, 0.7932]

# The bonding inputs' minimum counts 40 ps of the 73 ps that flat timing of both levels
# finds outside the lane at FF on the shortest loop path.
[[timing.port]]
name = ["rd_slot", "bond_hold", "bond_flush", "sk_add", "sk_drop"]
input_ns = [0.04, 0.6932]

[[timing.port]]
name = "lo_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.47]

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
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func", "mbist"]
reason = "each reset enters its own domain through a reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronisers, so the tester drives the resets directly"

[[crossing]]
scheme = "reset"
from = ["u_ctrl.u_sync_rx_reset.sync_out"]
reason = "the synchronised recovered-side reset is passed to the core side through a synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rxelecidle"]
reason = "electrical idle is a level from the PHY, synchronised into both domains"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_lane_en"]
to = ["u_ctrl.u_sync_lane_enable.sync_meta"]
reason = "the lane enable is a level, synchronised into the recovered side"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "FIFO pointers in Gray code, which change by one bit a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.flush_request", "u_fifo.flush_ack", "u_track.skip_request", "u_track.skip_ack", "u_ctrl.clear_done"]
reason = "request and acknowledge levels of the flush, skip and clear handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_framer.locked", "u_ctrl.event_toggle"]
reason = "lock state and the toggles of the error events, counted on the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.config_request", "u_ctrl.config_ack", "u_ctrl.config_valid"]
reason = "request and acknowledge levels of the configuration handshake, and the level that tells the core side the recovered side holds a copy"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.held_proto", "u_ctrl.held_marker", "u_ctrl.held_restart"]
to = ["u_ctrl.rx_proto", "u_ctrl.rx_marker", "u_ctrl.config_restart"]
reason = "the held copy changes only at a load, which no handshake overlaps, and is taken on the first recovered cycle of the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_track.skip_marker", "u_track.skip_op_drop"]
reason = "skip operation and marker number are held for the whole handshake and taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.marker_bits"]
reason = "a marker bit is read only for an entry that the synchronised write pointer covers"

[[crossing]]
scheme = "other"
from = ["u_bist.write"]
modes = ["func", "shift"]
reason = "BIST write commands pass the mode multiplexer only while mbist_mode moves the write clock to core_clk"

[[crossing]]
scheme = "other"
from = ["u_fifo.flush_hold", "u_fifo.u_sync_flush_request.sync_out", "u_fifo.u_sync_read_pointer.sync_out", "u_fifo.write_bin", "u_rx.u_framer.wr_en"]
modes = ["mbist"]
reason = "functional write commands are held out by the mode multiplexer while mbist_mode moves the write clock to core_clk"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"

# GOALS
# The threshold-voltage swap takes only slack above these: setup and hold at release 1.2's
# lane figures less their rounding (0.020409 and 0.009477 ns). The power and area recovery
# that was to bring power at the workload under release 1.3's is deferred, and the repairs
# add cells, so no power goal is set.
[[goal]]
figure = "setup_slack_ns"
min = 0.0204

[[goal]]
figure = "hold_slack_ns"
min = 0.009
