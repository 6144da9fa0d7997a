set core_period 10000.0
set rx_period 10000.0
set core_setup_uncertainty 60
set rx_setup_uncertainty 60
set memory_test 0

# Scan shift: every flop takes its scan input.
foreach port {scan_en scan_mode} { set_case_analysis 1 [get_ports $port] }
# Scan shift: the macro write clock stays on rx_clk.
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] common.sdc]
