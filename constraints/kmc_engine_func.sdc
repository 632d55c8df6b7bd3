set clk_period 909
source [file join [file dirname [info script]] kmc_engine_clocks.sdc]

# MODE
# In operation the tester's scan mode and scan enable are held low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The select register's cell has only an inverted output, so holding QN high keeps the memories on the
# functional ports.
set_case_analysis 1 [get_pins {u_mbist.bist_select_reg*/QN}]

source [file join [file dirname [info script]] kmc_engine_ports.sdc]
source [file join [file dirname [info script]] kmc_engine_core_speed.sdc]
