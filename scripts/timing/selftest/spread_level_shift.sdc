# Model spread test level, scan shift mode
# Units are the kit's: ps and fF.

# Core clock at the shift rate, on both trees through the scan clock mux
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Mode: scan on, scan_en free
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Drivers, loads and port budgets
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
source /opt/signoff/sdc.tcl
set shift_reference [at_mean_arrival clk]
set shift_inputs [get_ports -filter "name != clk && name != reg_clk && direction == input" *]
set_input_delay {*}$shift_reference -max 4000 $shift_inputs
set_input_delay {*}$shift_reference -min 0 $shift_inputs
set_output_delay {*}$shift_reference -max 4000 [all_outputs]
set_output_delay {*}$shift_reference -min 0 [all_outputs]
