# KIT
set PLATFORM_DIR $::env(PLATFORM_DIR)
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF_FILES [list \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set MACRO_LEF_FILES [list $PLATFORM_DIR/lef/fakeregfile_32x46.lef]

# Cell libraries come first, because the first Liberty read sets the SDC's units (ps, fF).
# The stages run at the slow corner; the lane's views are also written at TT and FF.
set LIB_CORNER [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
set LIB_DIR $PLATFORM_DIR/lib/NLDM
proc kit_lib_files {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      lappend files $::LIB_DIR/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
    }
  }
  return $files
}
set LIB_FILES [kit_lib_files $LIB_CORNER]
set MACRO_LIB_FILES [list $LIB_DIR/fakeregfile_32x46.lib]

set PLACE_SITE asap7sc7p5t
set ROW_HEIGHT 0.270
set SITE_WIDTH 0.054
set TRACKS_TCL $PLATFORM_DIR/openRoad/make_tracks.tcl
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set REPAIR_DONT_USE {*_ASAP7_75t_SL}

# TAPS
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# BONDING LOOP
set CORE_SETUP_UNCERTAINTY 28.0   ;# ps, taken off the core period before the loop's legs

# SCAN CELLS
set SCAN_BUFFER_CELL BUFx4_ASAP7_75t_R
set SCAN_OUTPUT_BUFFER_CELL BUFx2_ASAP7_75t_R
set PORT_BUFFER_CELL BUFx2_ASAP7_75t_R
set SCAN_INVERTER_CELL INVx2_ASAP7_75t_R
set LOCKUP_CELL DLLx1_ASAP7_75t_R
set SCAN_TREE_FANOUT 12
set SYNC_FIRST_PATTERN {*sync_meta*}   ;# first stage of the synchroniser wrappers
set SCAN_LATENCY_BIN 10.0         ;# ps, for the chain order by clock latency

# CLOCK WIRES
set CLOCK_WIRE_LAYER M5

# MACROS
set MACRO_MASTERS {fakeregfile_32x46}
set MACRO_CLOCK_PINS {wclk rclk}

# CLOCK TREE
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_R
set CTS_BUFFERS {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set MACRO_CLOCK_BUFFER BUFx4_ASAP7_75t_R
set CTS_MAX_SKEW 25             ;# under the 30 ps that sign-off allows at port registers
set CTS_MAX_SLEW 60             ;# clock pin slew limit of the kit

# ROUTING
# Each flavour fills its own implant.
set FILL_CELLS {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# SPARE CELLS
# One master for each kind, drawn from the cells that release 1.1's change used.
set SPARE_MASTERS {
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2  XOR2x2_ASAP7_75t_R
  sdf   SDFHx1_ASAP7_75t_R
  hb1   HB1xp67_ASAP7_75t_R
  hb2   HB2xp67_ASAP7_75t_R
  hb3   HB3xp67_ASAP7_75t_R
  hb4   HB4xp67_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
set SPARE_TIE_CELL TIELOx1_ASAP7_75t_R
set SPARE_ISLAND_ROW_WIDTH 4.0    ;# um, before legalization

# THRESHOLD-VOLTAGE SWAP
# Each level sets SWAP_SETUP_GUARD and SWAP_HOLD_FLOOR.
set SWAP_HOLD_ROOM 3.0            ;# ps over the hold floor, as the ECO stage's margin for sign-off's extraction
set SWAP_BINS {200 100 50 25 12 6 3 0}   ;# ps of setup slack over the guard, one batch each
set SWAP_PASSES 3
set SWAP_PATH_TRIES 3
set SWAP_DELAY_SHARE 0.15         ;# delay a low-Vt twin takes off a regular-Vt cell, at least
set SWAP_TOLERANCE 0.001          ;# ps, rounding between two updates of an unchanged path
set SWAP_BUDGET_ROOM 2.0          ;# ps of port-path slack that keeps a clock's registers out of the swap
set SWAP_REPORT_WINDOW 100.0      ;# ps over the guard and the floor, for the endpoint table
# The kit's design rule manual gives the VT layers NSELECT.W.1 (section 3.7).
set IMPLANT_MIN_WIDTH 0.108       ;# um
