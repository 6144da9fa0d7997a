# CLOCKS
# The logic is synthesized alone, each clock input standing for the leaf net that it joins.
set core_period 941.2
set apb_period 5000.0
create_clock -name core_clk -period $core_period [get_ports {core_clk status_held_clk}]
create_clock -name pclk -period $apb_period [get_ports {pclk irq_enable_clk status_words_clk}]

# PORTS
# The taps come from registers and gates of the routed top, and the outputs feed register
# inputs, so each side gets a third of the period.
set core_inputs [get_ports {lane_lock_loss*}]
set apb_inputs [get_ports {status_loaded_n status_first_n commit_n address_q_n* strobe_n wdata_n enable_next setup pwrite address* prdata_4_old irq_old}]
set_input_delay -clock core_clk [expr {$core_period / 3}] $core_inputs
set_input_delay -clock pclk [expr {$apb_period / 3}] $apb_inputs
set_output_delay -clock core_clk [expr {$core_period / 3}] [get_ports port0_lock_loss]
set_output_delay -clock pclk [expr {$apb_period / 3}] [get_ports {prdata_4_next irq_next}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The held word crosses to pclk under the request's handshake, as at the top.
set_clock_groups -asynchronous -group core_clk -group pclk

# LATE TAPS
# In scan shift the reset ports reach every register within 800 ps of the top's constraints,
# and the resets and status_start come late to their taps, so they arrive here with 200 ps
# left to the outputs and 250 ps to the core registers.
set_input_delay -clock pclk [expr {$apb_period - $apb_period / 3 - 200}] [get_ports apb_reset_n]
set_input_delay -clock core_clk [expr {$core_period - 250}] [get_ports {core_reset_n status_start_n}]
