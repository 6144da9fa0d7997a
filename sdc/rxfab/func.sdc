set core_period 941.2
set rx_period 2000.0
set apb_period 5000.0
set core_uncertainty {8 28}
set rx_uncertainty {8 60}
set scan_shift 0
set apb_uncertainty {150 150}

# Functional mode: scan and memory test are off.
foreach port {scan_en scan_mode mbist_mode} { set_case_analysis 0 [get_ports $port] }

source [file join [file dirname [info script]] common.sdc]
