set clk_period 909
source [file join [file dirname [info script]] kmc_engine_clocks.sdc]

# MODE
# Capture runs the core at speed from scanned-in state with the scan enable low, so each clock
# gate follows its functional enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kmc_engine_ports.sdc]
source [file join [file dirname [info script]] kmc_engine_core_speed.sdc]
