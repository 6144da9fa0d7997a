set core_period 941.2
set rx_period 2000.0
set core_setup_uncertainty 28
set rx_setup_uncertainty 60
set memory_test 0

# Functional mode: scan and memory test are off.
foreach port {scan_en scan_mode mbist_mode} { set_case_analysis 0 [get_ports $port] }

source [file join [file dirname [info script]] common.sdc]
