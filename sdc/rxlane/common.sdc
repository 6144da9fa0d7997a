# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $rx_setup_uncertainty [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The FIFO macro has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# DRIVERS AND LOADS
# Timing views are written with SDC_NO_DRIVERS set, because a driving cell on the clock ports would be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set rx_outside [at_mean_arrival rx_clk]
set core_outside [at_mean_arrival core_clk]

# PHY, rx_clk
# The top's input strip adds one buffer and up to 10 um of wire to its 800 ps.
set_input_delay {*}$rx_outside -max 850 [get_ports phy_rxdata*]
set_input_delay {*}$rx_outside -min 0 [get_ports phy_rxdata*]

# BONDING, core_clk
# The loop leaves the lane 120 ps from its flag registers to the pins and 220 ps from the pins to rd_en and the read pointer, out of 941.2 - 28 ps.
# The bonding controller may use any of these signals in the cycle that it drives rd_slot, so all of them get the loop's legs.
set bond_outputs [get_ports {mk_flag lvl_low lvl_high ofl_warn rd_short rd_err}]
set bond_inputs [get_ports {rd_slot bond_hold bond_flush sk_add sk_drop}]
set_output_delay {*}$core_outside -max 793.2 $bond_outputs
set_output_delay {*}$core_outside -min 0 $bond_outputs
set_input_delay {*}$core_outside -max 693.2 $bond_inputs
# Hold on the loop: the shortest leg outside the lane is a flag register's path to its pin (42 ps at FF) and the bonding logic (31 ps), from flat timing of the routed levels, and the lane counts 40 ps of it, so that no hold buffer lands on the loop.
set_input_delay {*}$core_outside -min 40 $bond_inputs

# LANE OUTPUT, core_clk
set_output_delay {*}$core_outside -max 600 [get_ports {lo_valid lo_data* lo_mark}]
set_output_delay {*}$core_outside -min 0 [get_ports {lo_valid lo_data* lo_mark}]

# CONFIGURATION AND STATUS, core_clk
set_input_delay {*}$core_outside -max 470 [get_ports cfg_*]
set_input_delay {*}$core_outside -min 0 [get_ports cfg_*]
set_output_delay {*}$core_outside -max 470 [get_ports st_*]
set_output_delay {*}$core_outside -min 0 [get_ports st_*]

# MEMORY BIST, core_clk
set bist_inputs [get_ports {bist_wen bist_ren bist_addr* bist_data bist_checker bist_clear}]
set_input_delay {*}$core_outside -max 470 $bist_inputs
set_input_delay {*}$core_outside -min 0 $bist_inputs
set_output_delay {*}$core_outside -max 470 [get_ports bist_fail*]
set_output_delay {*}$core_outside -min 0 [get_ports bist_fail*]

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
    set_input_delay {*}[at_mean_arrival $clock] -max [expr {$period / 2}] {*}$add $port
    set_input_delay {*}[at_mean_arrival $clock] -min 0 {*}$add $port
    set add -add_delay
  }
}
foreach port [get_ports scan_out*] {
  set add {}
  foreach clock [timing_clocks [get_fanin -to $port -startpoints_only -flat]] {
    set period [get_property [get_clocks $clock] period]
    set_output_delay {*}[at_mean_arrival $clock] -max [expr {$period / 2}] {*}$add $port
    set_output_delay {*}[at_mean_arrival $clock] -min 0 {*}$add $port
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
set rx_sync_inputs {}
foreach pin [get_pins -hierarchical *sync_meta*/D] {
  switch [register_clocks [list $pin]] {
    core_clk { lappend core_sync_inputs $pin }
    rx_clk { lappend rx_sync_inputs $pin }
  }
}
# Synchronised bits (Gray pointers, enables, handshakes) reach their first stage within 800 ps, under one core period, so the bits of a pointer land in one destination cycle.
set_max_delay -ignore_clock_latency 800 -from [get_clocks rx_clk] -to $core_sync_inputs
# Synchronised bits from core_clk get the same bound as those from rx_clk.
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $rx_sync_inputs
# A bit synchronised into core_clk has no hold relation with rx_clk.
set_false_path -hold -from [get_clocks rx_clk] -to $core_sync_inputs
# A bit synchronised into rx_clk has no hold relation with core_clk.
set_false_path -hold -from [get_clocks core_clk] -to $rx_sync_inputs

# phy_rxelecidle is asynchronous and enters both domains through synchronisers within 800 ps.
set_max_delay -ignore_clock_latency 800 -from [get_ports phy_rxelecidle]
# phy_rxelecidle has no hold relation with either clock.
set_false_path -hold -from [get_ports phy_rxelecidle]

# The marker bit of an entry is read on core_clk only once the synchronised write pointer covers its entry, which takes two core cycles after the write, so one core period bounds it.
set marker_bits [get_cells -hierarchical *.marker_bits*]
set_max_delay -ignore_clock_latency 941 -from $marker_bits -to [get_clocks core_clk]
# The marker bits have no hold relation with core_clk.
set_false_path -hold -from $marker_bits -to [get_clocks core_clk]

# The skip operation and marker number are held on core_clk for the whole handshake and taken two rx cycles after the synchronised request, so one rx period bounds them.
set skip_words [get_cells -hierarchical {*.skip_op_drop* *.skip_marker*}]
set_max_delay -ignore_clock_latency 2000 -from $skip_words -to [get_clocks rx_clk]
# The skip words have no hold relation with rx_clk.
set_false_path -hold -from $skip_words -to [get_clocks rx_clk]

# The held protocol, marker and restart bit change only at a load, which no handshake overlaps, and are taken two rx cycles after the synchronised request that the load raises, so one rx period bounds them.
set held_config [get_cells -hierarchical {*.held_proto* *.held_marker* *.held_restart*}]
set_max_delay -ignore_clock_latency 2000 -from $held_config -to [get_clocks rx_clk]
# The held copy has no hold relation with rx_clk.
set_false_path -hold -from $held_config -to [get_clocks rx_clk]

# Of the configuration ports only the lane enable reaches rx_clk, at its synchroniser. It is a level of the held configuration words, so one rx period bounds it.
set_max_delay -ignore_clock_latency 2000 -from [get_ports cfg_lane_en] -to [get_clocks rx_clk]
# The lane enable has no hold relation with rx_clk.
set_false_path -hold -from [get_ports cfg_lane_en] -to [get_clocks rx_clk]

# Reset ports are asserted asynchronously and reach only the reset synchronisers (and, in scan, the bypass) within 800 ps.
set_max_delay -ignore_clock_latency 800 -from [get_ports {rx_rst_n core_rst_n}]
# Reset assertion has no hold relation with either clock.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# MACRO WRITE PORT
# The write launch registers and the write clock gate sit behind the write clock mux, which passes rx_clk, or core_clk while mbist_mode is high.
set write_registers [get_cells u_ram.macro_write*]
set write_port [get_pins {u_ram.macro_write*/D u_ram.macro_write*/SI u_ram.u_cg_write.u_icg/ENA}]
if {$memory_test} {
  # Functional write commands are held out by the mode multiplexer in memory test, so they keep only the bound of their functional half rx period, less its setup uncertainty.
  set_max_delay -ignore_clock_latency 940 -from [get_clocks rx_clk] -to $write_port
  # Held-out functional write commands have no hold relation with the core_clk write port.
  set_false_path -hold -from [get_clocks rx_clk] -to $write_port
  # In memory test the write registers reach the recovered side only by their scan links, which carry nothing while scan_en is 0, so they keep the same bound.
  set_max_delay -ignore_clock_latency 940 -from $write_registers -to [get_clocks rx_clk]
  # Those scan links have no hold relation with rx_clk outside shift.
  set_false_path -hold -from $write_registers -to [get_clocks rx_clk]
} else {
  # BIST write commands are static outside memory test, because the collar's clock gate is closed. In memory test the port takes them on the falling edge of core_clk, so half a core period less its setup uncertainty bounds them here too.
  set_max_delay -ignore_clock_latency 442 -from [get_clocks core_clk] -to $write_port
  # The layout takes this bound off while it repairs the memory test mode on its own.
  set ::mode_bounds [list [list -setup -from [get_clocks core_clk] -to $write_port]]
  # Static BIST write commands have no hold relation with the rx_clk write port.
  set_false_path -hold -from [get_clocks core_clk] -to $write_port
}
