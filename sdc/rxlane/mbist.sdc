set core_period 941.2
set rx_period 2000.0
set core_setup_uncertainty 28
set rx_setup_uncertainty 60
set memory_test 1

# Memory test: scan is off.
foreach port {scan_en scan_mode} { set_case_analysis 0 [get_ports $port] }
# Memory test: the macro write clock and write port move to core_clk.
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] common.sdc]
