set core_period 941.2
set rx_period 2000.0
set core_setup_uncertainty 28
set rx_setup_uncertainty 60
set memory_test 0
set scan_controls_free 1

# Layout times the functional mode with scan_en and scan_mode free, so that shift paths get hold repair and both nets a buffer tree.
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] common.sdc]
