set core_period 941.2
set rx_period 2000.0
set apb_period 5000.0
set core_uncertainty {8 28}
set rx_uncertainty {8 60}
set scan_shift 0
set apb_uncertainty {150 150}

# Memory test: scan is off.
foreach port {scan_en scan_mode} { set_case_analysis 0 [get_ports $port] }
# Memory test: the lanes' macro write clocks and the BIST sequencer run on core_clk.
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] common.sdc]
