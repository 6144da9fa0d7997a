set core_period 941.2
set rx_period 2000.0
set apb_period 5000.0
set core_uncertainty {8 28}
set rx_uncertainty {8 60}
set scan_shift 0
set apb_uncertainty {150 150}
set scan_controls_free 1

# Layout times the functional mode with scan_en and scan_mode free, so that shift paths get hold repair and both nets a buffer tree.
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] common.sdc]
