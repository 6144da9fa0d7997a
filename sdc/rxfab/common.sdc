# CLOCKS
set lanes {0 1 2 3 4 5 6 7}
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane $lanes {
  create_clock -name rx_clk_$lane -period $rx_period [get_ports rx_clk_$lane]
}
create_clock -name pclk -period $apb_period [get_ports pclk]

set rx_clocks [get_clocks rx_clk_*]
set_clock_uncertainty -hold [lindex $core_uncertainty 0] [get_clocks core_clk]
set_clock_uncertainty -setup [lindex $core_uncertainty 1] [get_clocks core_clk]
set_clock_uncertainty -hold [lindex $rx_uncertainty 0] $rx_clocks
set_clock_uncertainty -setup [lindex $rx_uncertainty 1] $rx_clocks
set_clock_uncertainty -hold [lindex $apb_uncertainty 0] [get_clocks pclk]
set_clock_uncertainty -setup [lindex $apb_uncertainty 1] [get_clocks pclk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# Timing views are written with SDC_NO_DRIVERS set, because a driving cell on the clock ports would be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# RECOVERED-CLOCK REFERENCE
# At the top a recovered clock reaches no edge-triggered register, only the scan lockup
# latches, which its tree balances with the lane's registers. In the router's session the
# helper then falls back to the ideal edge, about 400 ps ahead of the lanes at SS. The
# latch nearest the clock's mean arrival in every scene is taken here instead, as
# sign-off's session does.
proc latch_reference {clock} {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] >= 0 || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return $words
  }
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -clock $clock -level_sensitive -clock_pins] {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        dict set arrivals $scene [get_full_name $pin] [expr {($early + $late) / 2.0}]
      }
    }
  }
  if {![dict size $arrivals]} {
    return $words
  }
  set offsets {}
  dict for {scene pins} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict for {name time} $pins {
      dict lappend offsets $name [expr {abs($time - $mean)}]
    }
  }
  set ranked [lmap {name gaps} $offsets {list [tcl::mathfunc::max {*}$gaps] $name}]
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  list -clock $clock -reference_pin [get_pins $chosen]
}

# PHY, rx_clk_0 .. rx_clk_7
foreach lane $lanes {
  set rx_outside [latch_reference rx_clk_$lane]
  set_input_delay {*}$rx_outside -max 800 [get_ports phy_rxdata_$lane*]
  set_input_delay {*}$rx_outside -min 0 [get_ports phy_rxdata_$lane*]
}

# PROTOCOL ADAPTERS, core_clk
set_output_delay {*}$core_outside -max 425 [get_ports ad*]
set_output_delay {*}$core_outside -min 0 [get_ports ad*]

# APB4, pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# A scan port takes the clock that checks or launches the chain element behind it, found in the stitched netlist. Before stitching it reaches nothing and gets no delay.
proc timing_clocks {pins} {
  set clocks {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set clock_pins [list $pin]
    foreach edge [get_timing_edges -to $pin] { lappend clock_pins [$edge from_pin] }
    foreach clock_pin $clock_pins {
      foreach clock [get_property $clock_pin clocks] { lappend clocks [get_name $clock] }
    }
  }
  return [lsort -unique $clocks]
}
# The first clock of a port replaces what an earlier reading of this file set, as before the tree.
foreach port [get_ports scan_in*] {
  set add {}
  foreach clock [timing_clocks [get_fanout -from $port -endpoints_only -flat]] {
    set period [get_property [get_clocks $clock] period]
    set reference [expr {[string match rx_clk_* $clock] ? [latch_reference $clock] : [at_mean_arrival $clock]}]
    set_input_delay {*}$reference -max [expr {$period / 2}] {*}$add $port
    set_input_delay {*}$reference -min 0 {*}$add $port
    set add -add_delay
  }
}
foreach port [get_ports scan_out*] {
  set add {}
  foreach clock [timing_clocks [get_fanin -to $port -startpoints_only -flat]] {
    set period [get_property [get_clocks $clock] period]
    set reference [expr {[string match rx_clk_* $clock] ? [latch_reference $clock] : [at_mean_arrival $clock]}]
    set_output_delay {*}$reference -max [expr {$period / 2}] {*}$add $port
    set_output_delay {*}$reference -min 0 {*}$add $port
    set add -add_delay
  }
}

# TEST CONTROLS
if {[info exists scan_controls_free]} {
  # In layout scan_en and scan_mode are free but static, so they are bounded like asynchronous inputs and get a buffer tree.
  set_max_delay -ignore_clock_latency 941 -from [get_ports {scan_en scan_mode}]
  # Static test controls have no hold relation with any clock.
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# CROSSINGS
proc register_clocks {pins} {
  set clocks {}
  foreach pin $pins {
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock"] {
      foreach clock [get_property $clock_pin clocks] { lappend clocks [get_name $clock] }
    }
  }
  return [lsort -unique $clocks]
}
set core_sync_inputs {}
set apb_sync_inputs {}
foreach pin [get_pins -hierarchical *sync_meta*/D] {
  switch [register_clocks [list $pin]] {
    core_clk { lappend core_sync_inputs $pin }
    pclk { lappend apb_sync_inputs $pin }
  }
}
# Handshake bits reach their first stage within 800 ps, under one core period.
set_max_delay -ignore_clock_latency 800 -from [get_clocks pclk] -to $core_sync_inputs
# Handshake bits from core_clk to pclk get the same bound.
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $apb_sync_inputs
# A handshake bit synchronised into core_clk has no hold relation with pclk.
set_false_path -hold -from [get_clocks pclk] -to $core_sync_inputs
# A handshake bit synchronised into pclk has no hold relation with core_clk.
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync_inputs

set config_words [get_cells -hierarchical *cfg_held_q*]
# The configuration word is held from half a pclk cycle before the request rises, and the request reaches core_clk through two stages, so one core period bounds it.
set_max_delay -ignore_clock_latency 941 -from $config_words -to [get_clocks core_clk]
# The held configuration word has no hold relation with core_clk.
set_false_path -hold -from $config_words -to [get_clocks core_clk]

set status_words [get_cells -hierarchical *status_held_q*]
# The status word is held from half a core cycle before the request rises until the acknowledge returns, and pclk captures it two edges after its synchroniser first sees the request. After either reset the core side takes the word again only once the acknowledge, which the reset holds up, has fallen, so no capture meets a word being taken again, and one pclk period bounds it.
set_max_delay -ignore_clock_latency 5000 -from $status_words -to [get_clocks pclk]
# The held status word changes only while no capture is due, so it has no hold relation with pclk.
set_false_path -hold -from $status_words -to [get_clocks pclk]

# Reset ports are asserted asynchronously and reach the reset synchronisers (and, in scan, the bypass) within 800 ps. The pclk copy of core_rst_n refuses register accesses from its assertion, so its path through the synchroniser's clear to PSLVERR is bounded the same way.
set_max_delay -ignore_clock_latency 800 -from [get_ports {core_rst_n presetn}]
# Reset assertion has no hold relation with any clock.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# LANE PINS
set lane_config_pins [get_pins -hierarchical */cfg_*]
# Of the configuration pins only the lane enable reaches a lane's recovered side, at its synchroniser, and the held words change only at the end of a transfer, so one rx period bounds it.
set_max_delay -ignore_clock_latency 2000 -through $lane_config_pins -to $rx_clocks
# The held configuration has no hold relation with the recovered clocks.
set_false_path -hold -through $lane_config_pins -to $rx_clocks

set lane_async_pins [get_pins -hierarchical {*/phy_rxelecidle */rx_rst_n */core_rst_n}]
# Electrical idle and the resets are asynchronous at the lanes, which synchronise them, so only the wire to the lane pin is bounded.
set_max_delay -ignore_clock_latency 800 -to $lane_async_pins
# The lanes' asynchronous pins have no hold relation with any clock.
set_false_path -hold -to $lane_async_pins

# SCAN LINKS ACROSS CLOCKS
# A chain changes clock only through a lockup latch on the source's clock. Such a link shifts only in scan shift, where the tester runs every clock at 100 MHz from one source and the link is timed in full.
if {!$scan_shift} {
  set links [dict create]
  foreach latch [get_cells -quiet scan_lockup_*] {
    set output [get_pins [get_full_name $latch]/Q]
    foreach source [get_property [get_pins [get_full_name $latch]/CLK] clocks] {
      foreach target [timing_clocks [get_fanout -from $output -endpoints_only -flat]] {
        if {[get_name $source] ne $target} {
          dict lappend links $target $latch
        }
      }
    }
  }
  dict for {target latches} $links {
    # Outside shift a cross-clock scan link carries nothing while scan_en is 0, and its shift timing needs it within half the 10 ns shift period.
    set_max_delay -ignore_clock_latency 5000 -from $latches -to [get_clocks $target]
    # The lockup latch holds its value for half a shift cycle, so the link has no hold relation outside shift.
    set_false_path -hold -from $latches -to [get_clocks $target]
  }

  # SCAN LINKS ON PCLK
  set apb_scan_inputs {}
  foreach register [all_registers -clock pclk] {
    lappend apb_scan_inputs {*}[get_pins -quiet [get_full_name $register]/SI]
  }
  if {[llength $apb_scan_inputs] > 0} {
    # A pclk flop's scan input is read only in shift, where every clock carries 8 ps of hold uncertainty and the link is timed in full, so it has no hold relation with pclk's 150 ps outside shift. The equivalence checks, with scan_en held at 0, prove that no function reads a scan input.
    set_false_path -hold -from [get_clocks pclk] -to $apb_scan_inputs
    lappend ::mode_bounds [list -hold -from [get_clocks pclk] -to $apb_scan_inputs]
  }
}
