# The lane's own exceptions, for one placed copy in the flat design. They follow the CROSSINGS
# and MACRO WRITE PORT sections of the lane constraints with rx_clk renamed to the copy's
# recovered clock, and must be changed with them.
proc lane_constraints {lane rx_name memory_test} {
  set rx_clock [get_clocks $rx_name]
  set core_clock [get_clocks core_clk]

  # SYNCHRONISERS
  set core_sync_inputs {}
  set rx_sync_inputs {}
  foreach pin [get_pins -quiet $lane/*sync_meta*/D] {
    set clocks {}
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock"] {
      foreach clock [get_property $clock_pin clocks] { lappend clocks [get_name $clock] }
    }
    set clocks [lsort -unique $clocks]
    if {$clocks eq "core_clk"} {
      lappend core_sync_inputs $pin
    } elseif {$clocks eq $rx_name} {
      lappend rx_sync_inputs $pin
    } else {
      error "$lane: synchroniser input [get_full_name $pin] on clocks {$clocks}"
    }
  }
  if {[llength $core_sync_inputs] == 0 || [llength $rx_sync_inputs] == 0} {
    error "$lane: no synchroniser found on core_clk or $rx_name"
  }
  set_max_delay -ignore_clock_latency 800 -from $rx_clock -to $core_sync_inputs
  set_false_path -hold -from $rx_clock -to $core_sync_inputs
  set_max_delay -ignore_clock_latency 800 -from $core_clock -to $rx_sync_inputs
  set_false_path -hold -from $core_clock -to $rx_sync_inputs

  # HELD WORDS
  set marker_bits [get_cells $lane/*.marker_bits*]
  set_max_delay -ignore_clock_latency 941 -from $marker_bits -to $core_clock
  set_false_path -hold -from $marker_bits -to $core_clock
  set skip_words [get_cells [list $lane/*.skip_op_drop* $lane/*.skip_marker*]]
  set_max_delay -ignore_clock_latency 2000 -from $skip_words -to $rx_clock
  set_false_path -hold -from $skip_words -to $rx_clock
  set held_config [get_cells [list $lane/*.held_proto* $lane/*.held_marker* $lane/*.held_restart*]]
  set_max_delay -ignore_clock_latency 2000 -from $held_config -to $rx_clock
  set_false_path -hold -from $held_config -to $rx_clock

  # ASYNCHRONOUS INPUTS
  # The top bounds the wire to the lane pin by 800 ps and the lane bounds its own path from the
  # pin by 800 ps. The top's bound names the lane pin as an end, which a flat design can't time,
  # so the whole path from the top port gets the sum of the two.
  regexp {(\d+)$} $rx_name -> index
  set async_ports [get_ports [list phy_rxelecidle_$index rx_rst_n_$index]]
  set_max_delay -ignore_clock_latency 1600 -from $async_ports
  set_false_path -hold -from $async_ports
  # core_rst_n gets the same sum on its way into the lane, where in scan it passes the reset
  # synchroniser's bypass. The top's own bound from the port keeps its hold exception.
  set_max_delay -ignore_clock_latency 1600 -from [get_ports core_rst_n] -through [get_pins $lane/core_rst_n]

  # MACRO WRITE PORT
  set write_registers [get_cells $lane/u_ram.macro_write*]
  set write_port [get_pins [list $lane/u_ram.macro_write*/D $lane/u_ram.macro_write*/SI \
    $lane/u_ram.u_cg_write.u_icg/ENA]]
  if {$memory_test} {
    set_max_delay -ignore_clock_latency 940 -from $rx_clock -to $write_port
    set_false_path -hold -from $rx_clock -to $write_port
    set_max_delay -ignore_clock_latency 940 -from $write_registers -to $rx_clock
    set_false_path -hold -from $write_registers -to $rx_clock
  } else {
    set_max_delay -ignore_clock_latency 442 -from $core_clock -to $write_port
    set_false_path -hold -from $core_clock -to $write_port
  }
}
