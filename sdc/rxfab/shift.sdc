set core_period 10000.0
set rx_period 10000.0
set apb_period 10000.0
set core_uncertainty {8 60}
set rx_uncertainty {8 60}
set scan_shift 1
set apb_uncertainty {8 60}

# Scan shift: every flop takes its scan input.
foreach port {scan_en scan_mode} { set_case_analysis 1 [get_ports $port] }
# Scan shift: the lanes' macro write clocks stay on the recovered clocks.
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] common.sdc]
