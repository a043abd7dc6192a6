# Copied by 'make handoff-views' from constraints/fme_engine_func.sdc
# Engine partition, functional mode
# Units are the kit's: ps and fF.

# Core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode: scan off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they take twice the derate
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Drivers and loads at every port
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Spine edge, registered on both sides. Each side has half the period, and
# the far side's registers may be up to 25 ps off the mean clock arrival.
source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk]
set_input_delay {*}$clock_reference -max 444 $data_inputs
set_input_delay {*}$clock_reference -min -25 $data_inputs
set_output_delay {*}$clock_reference -max 444 [all_outputs]
set_output_delay {*}$clock_reference -min -25 [all_outputs]
