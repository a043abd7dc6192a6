# Model spread test level, functional mode
# Units are the kit's: ps and fF.

# Clocks
create_clock -name clk -period 500 [get_ports clk]
create_clock -name reg_clk -period 2000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Mode: scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Drivers, loads and port budgets
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set_input_delay {*}$core_reference -max 100 [get_ports {d_in scan_in}]
set_input_delay {*}$core_reference -min 0 [get_ports {d_in scan_in}]
set_output_delay {*}$core_reference -max 100 [get_ports {d_out scan_out}]
set_output_delay {*}$core_reference -min 0 [get_ports {d_out scan_out}]
set register_reference [at_mean_arrival reg_clk]
set_input_delay {*}$register_reference -max 500 [get_ports reg_in]
set_input_delay {*}$register_reference -min 0 [get_ports reg_in]
set_output_delay {*}$register_reference -max 500 [get_ports reg_ack]
set_output_delay {*}$register_reference -min 0 [get_ports reg_ack]

# The reset is asynchronous, and the clocks never meet
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -to [get_clocks clk]
