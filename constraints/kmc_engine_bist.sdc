set clk_period 909
source [file join [file dirname [info script]] kmc_engine_clocks.sdc]

# MODE
# The memory self-test runs in operation, with the scan mode and scan enable held low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The select register's cell has only an inverted output, so holding QN low puts every memory behind
# the self-test broadcast.
set_case_analysis 0 [get_pins {u_mbist.bist_select_reg*/QN}]

source [file join [file dirname [info script]] kmc_engine_ports.sdc]
source [file join [file dirname [info script]] kmc_engine_core_speed.sdc]
