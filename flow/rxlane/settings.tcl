set DESIGN_NAME rxlane

# FLOORPLAN
set CORE_UTILIZATION 0.48       ;# cells, scan growth and macros over the core
set DIE_ASPECT 2.0              ;# height over width
set CORE_MARGIN 1.08
set DIE_STEP 0.54               ;# die width snaps up to this
# The repaired lane needs a die of 41.58 x 83.16 um at 48%, over the die-area goal of
# 3,408.4 um2, so the width stops at the widest step under the goal (41.04 x 82.08 um,
# 3,368.6 um2). At release 1.3's 40.50 um the placed lane filled 51.6% of its core, over the
# floorplan check's three points above 48%.
set DIE_WIDTH_MAX 41.04         ;# um
set MACRO_HALO_X 1.08
set MACRO_HALO_Y 0.54
set MACRO_ROW_FRACTION [expr {2.0 / 3.0}]   ;# south edge of the macro row, over the die height
set MACRO_ORIENT MX             ;# pins west, read data north
set MACRO_ORIENT_FACING_EAST R180   ;# pins east, read data north
set MACRO_CHANNEL_MIN 8.0
set PIN_CHANNEL_DEPTH 4.0       ;# partial blockage along each macro pin edge
set PIN_CHANNEL_DENSITY 50
set FLAG_BAND_DEPTH 20.0        ;# bonding flag registers, rd_en and read pointer
set FLAG_REGISTER_PORTS {mk_flag lvl_low}
set FLAG_BAND_MARGIN 4.0         ;# held registers lie this far inside the band

# PINS
set PIN_LAYER_VERTICAL M3
set PIN_LAYER_HORIZONTAL M4
set SOUTH_PINS {rx_clk rx_rst_n phy_rxdata* phy_rxelecidle}
set BOND_FLAG_PORTS {mk_flag lvl_low lvl_high ofl_warn rd_short rd_err}
set BOND_CONTROL_PORTS {rd_slot bond_hold bond_flush sk_add sk_drop}
set BOND_PIN_SPAN 6.0           ;# bonding pins around the middle of the north edge

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# PDN
set PDN_PIN_LAYER M6
set RAIL_WIDTH 0.018
set M5_STRAP_WIDTH 0.12
set M5_STRAP_SPACING 0.072
set M5_STRAP_PITCH 5.4
set M5_STRAP_OFFSET 0.300
set MACRO_M5_STRAP_PITCH 1.08
set MACRO_M5_STRAP_OFFSET 0.3
set M6_STRAP_WIDTH 0.288
set M6_STRAP_SPACING 0.096
set M6_STRAP_PITCH 5.4
set M6_STRAP_OFFSET 0.513

# PLACE
set PLACE_DENSITY 0.60
set SCAN_SEGMENTS 8
set SCAN_DOMAINS {rx_clk core_clk}

# SPARE CELLS
# About a third of the top's mix in each lane, split between the rx side (beside the
# aligner and gearbox) and the core side (between the macros and the north edge).
set SPARE_ISLANDS {
  rx   {inv 3 buf 2 nand2 1 nor2 1 and2 5 or2 5 aoi22 1 oai22 1 xor2 1 sdf 1 hb1 4 hb2 1 hb3 2 hb4 1 tiehi 1 tielo 1}
  core {inv 3 buf 2 nand2 1 nor2 1 and2 5 or2 5 aoi22 1 oai22 1 xor2 1 sdf 1 hb1 4 hb2 1 hb3 2 hb4 1 tiehi 1 tielo 1}
}
set SPARE_RX_MODULES {u_rx.u_aligner u_rx.u_gearbox}

# CLOCK TREE AND ROUTING
set REPAIR_MODES {mbist}
set HOLD_CORNERS {SS FF}          ;# slow view first; hold binds at FF
set HOLD_MARGIN 0               ;# ps; the ECO stage repairs on extracted wires, with the lane's margin for flat timing
# Sign-off's setup goal is +20.4 ps. The router's derates read register-to-register and
# input paths about 2 ps under sign-off, and output paths 12 to 22 ps under it.
set SETUP_MARGIN 22             ;# ps
set BOND_LAUNCH_TOLERANCE 3.0   ;# ps over the core register mean
set BOND_LAUNCH_CELLS {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set BOND_LAUNCH_HOLD_FLOOR 15.0 ;# ps, at the tree's placement estimate

# THRESHOLD-VOLTAGE SWAP
# On release 1.2's lane the stage read no endpoint within 100 ps of the guard over sign-off
# (0.3 to 20 ps under it). On the repaired lane it took the lvl_low output to +20.55 ps,
# which sign-off read at +19.9 ps in mbist and +20.8 ps in func, so the guard keeps 1.1 ps
# over the setup goal.
set SWAP_SETUP_GUARD 21.5       ;# ps at SS
set SWAP_HOLD_FLOOR 9.0         ;# ps, the lane's hold goal
