set DESIGN_NAME rxfab

# FLOORPLAN
set LANE_MASTER rxlane
set LANE_CLOCK_PORT rx_clk          ;# lane pin whose top port names the lane
set LANES_PER_PORT 4
set LANE_CHANNEL 4.0                ;# between lanes of one port
set PORT_CHANNEL 10.0               ;# between the two port groups
set MAX_CHANNEL 10.0
set PHY_STRIP 10.0                  ;# south die edge to the lanes
set SIDE_STRIP 6.0                  ;# west and east die edges to the outer lanes
set CORE_MARGIN 1.08
set BAND_UTILIZATION 0.40           ;# top cells and scan growth over the band above the lanes
set BAND_MIN 12.0
set LANE_HALO_X 5.0                 ;# no rows beside the lanes: channels and side strips carry wires only
set LANE_HALO_Y 0.54
set DIE_STEP 0.54
set LANE_GRID 0.108                 ;# lane origins on whole sites and M3 tracks, so that the lane pins meet the tracks

# PINS
set PIN_LAYER_VERTICAL M3
set PIN_LAYER_HORIZONTAL M4
set CENTRE_PIN_SPAN 60.0            ;# APB, core and test pins around the die's centre line
set CENTRE_PINS {core_clk core_rst_n pclk presetn apb_* scan_* mbist_mode}
set PHY_BUFFER_CELL BUFx4_ASAP7_75t_R

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# PDN
set RAIL_WIDTH 0.018
set M5_STRAP_WIDTH 0.12
set M5_STRAP_SPACING 0.072
set M5_STRAP_PITCH 5.4
set M5_STRAP_OFFSET 0.300
set M6_STRAP_WIDTH 0.288
set M6_STRAP_SPACING 0.096
set M6_STRAP_PITCH 5.4
set M6_STRAP_OFFSET 0.513
set M7_STRAP_WIDTH 0.544
set M7_STRAP_PITCH 10.8
set M7_STRAP_OFFSET 2.0
set MESH_STRAP_WIDTH 1.6            ;# M8 and M9
set MESH_STRAP_SPACING 2.0
set MESH_PITCH 25.0
set BUMP_PITCH 50.0
set M6_M7_CUT_PITCH {0.34 0.08}
set M8_M9_CUT_PITCH 0.114

# PLACE
set PLACE_DENSITY 0.55
set SCAN_CHAINS 16
set SCAN_DOMAINS {core_clk pclk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 rx_clk_5 rx_clk_6 rx_clk_7}
set BOND_FLAG_PINS {mk_flag lvl_low lvl_high ofl_warn rd_short rd_err}
set BOND_CONTROL_PINS {rd_slot bond_hold bond_flush sk_add sk_drop}

# SPARE CELLS
# Release 1.1's 87 cells in two-input kinds need 14 inv, 10 buf, 2 nor2, 28 and2, 30 or2,
# 5 sdf, 22 hb1, 1 hb2, 8 hb3 and 6 hb4; the islands hold at least that. The lane islands
# sit over each lane's north edge, where the lanes' status pins leave, the register
# islands on the west and east halves of the register file and status copies.
set SPARE_LANE_MIX  {inv 2 buf 1 nand2 1 nor2 1 and2 2 or2 2 aoi22 1 oai22 1 xor2 1 sdf 1 hb1 2 hb2 1 hb3 1 hb4 1 tiehi 1 tielo 1}
set SPARE_REGS_MIX  {inv 4 buf 2 nand2 2 nor2 1 and2 8 or2 8 aoi22 1 oai22 1 xor2 1 sdf 2 hb1 4 hb2 1 hb3 2 hb4 1 tiehi 1 tielo 1}
set SPARE_BOND_MIX  {inv 2 buf 1 nand2 1 nor2 1 and2 2 or2 2 aoi22 1 oai22 1 xor2 1 sdf 1 hb1 2 hb3 1 hb4 1 tiehi 1 tielo 1}
set SPARE_ISLANDS [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
  dict set SPARE_ISLANDS lane_$lane $SPARE_LANE_MIX
}
dict set SPARE_ISLANDS regs_west $SPARE_REGS_MIX
dict set SPARE_ISLANDS regs_east $SPARE_REGS_MIX
dict set SPARE_ISLANDS bond_0 $SPARE_BOND_MIX
dict set SPARE_ISLANDS bond_1 $SPARE_BOND_MIX
set SPARE_REGS_MODULES {u_regs u_cfg_cdc}
set SPARE_LANE_GAP 2.0            ;# um over a lane's halo to its island
set SPARE_REVISION_BITS 8
set REVISION_TIE_PATTERN {^u_regs[.]u_revision}

# CLOCK TREE AND ROUTING
set HOLD_CORNERS {SS FF}          ;# slow view first; pclk's 150 ps of hold uncertainty binds at FF
# Hold repair aims a hundredth of a ps under zero. At zero or above, the router also pads
# ends that already hold by up to a few tens of ps, which took 598 of the 1,203 cells that
# release 1.2's route stage added, all 99 on the adapter ports among them. The ECO stage
# brings every end to its own margin on extracted wires.
set HOLD_MARGIN -0.01           ;# ps
# Sign-off's setup goal is +65 ps, and the router reads the top's worst path about 4.5 ps
# under sign-off (release 1.2: +67.1 against +71.6 ps). Hold cells on the read data
# register's inputs also once took the shift-mode reset bypass into prdata to within 29 ps
# of its 800 ps bound.
set SETUP_MARGIN 65             ;# ps
set APB_INPUT_PORTS {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}
set APB_DELAY_CELL HB4xp67_ASAP7_75t_R
set LANE_BALANCE_TOLERANCE 5.0  ;# ps, lane registers' mean latency against the top's
set LANE_BALANCE_CELLS {BUFx6f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set OUTPUT_LEAF_PORTS {ad*}
set OUTPUT_HOLD_TARGET 15.0     ;# ps at FF; the route stage's slew repair took up to 11 ps off these ports
# The port budgets' reference registers are chosen again on the route stage's wires:
# chosen without them, one sat 30 ps after the mean at FF.
set PORT_REFERENCE_ON_WIRES 1
set OUTPUT_SETUP_GUARD 100.0    ;# ps at SS, of the ports' 488 ps after the 425 ps output budget
set OUTPUT_LEAF_CELLS {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}   ;# least delay first
# Registers that launch a clock gate's enable for the opposite edge get a leaf of their own
# ahead of the register mean. pclk is left out, since its half period is 2.5 ns. The held
# status word's gate sits at the root of its bank, 164 ps ahead of the mean, and read
# +46.9 ps at sign-off with its launchers at the mean, against the goal of +65 ps.
set HALF_CYCLE_CLOCKS {core_clk}
set HALF_CYCLE_LEAD 25.0        ;# ps before the register mean
set HALF_CYCLE_TOLERANCE 3.0    ;# ps over the aim
set HALF_CYCLE_CELLS {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set HALF_CYCLE_HOLD_FLOOR 15.0  ;# ps, at the tree's placement estimate
set REPAIR_MODES {shift}        ;# scan links, at the shift clocks' hold uncertainty
# pclk's hold uncertainty of 150 ps pads every pclk path, so hold repair may use the
# delay cells, which the platform's *xp* pattern bars.
set HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# THRESHOLD-VOLTAGE SWAP
# On release 1.2's top the stage read the worst setup 4 to 7 ps under sign-off in each
# mode, but single endpoints up to 4.8 ps over it, so the guard is the setup goal of 65.0 ps
# and that gap.
set SWAP_SETUP_GUARD 70.0       ;# ps at SS
set SWAP_HOLD_FLOOR 8.0         ;# ps, the top's hold goal

# HOLD CELL CLASSES
# Repair names its hold buffers hold<N>, the APB input chains are apb_hold_delay<N> and
# the ECO stage's cells eco_hold<N>.
set HOLD_CELL_NAMES {^(hold[0-9]+|apb_hold_delay[0-9]*|eco_hold[0-9]*)$}
set HOLD_START_PORTS {
  apb_inputs  {apb_*}
  phy_inputs  {phy_rxdata_* phy_rxelecidle_*}
  resets      {core_rst_n presetn}
  scan_inputs {scan_*}
}
set HOLD_OTHER_DELAY_NAMES {^(input_buffer_|phy_input_buffer_|output|load_slew|rebuffer|split|spare_)}
set HOLD_RESET_REGISTERS {u_*reset*[./]sync_* reset_hold_q*}
