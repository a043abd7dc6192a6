# Copied by 'make handoff-views' from constraints/fme_top_shift.sdc
# Unit top, scan shift mode
# Units are the kit's: ps and fF.

# Core clock at the shift rate. The scan clock muxes put the reg_clk and tck
# trees on it, so every crossing becomes a timed single-cycle path.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode: scan on. scan_en stays free and is timed as an input, so that both
# shift and capture cycles are checked.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The cache banks have only a typical view, so they take twice the derate
set typical_only [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port but the clocks, 40% of the shift period outside. The reg_clk
# and tck pins drive only the unselected inputs of the scan clock muxes.
source /opt/signoff/sdc.tcl
set shift_reference [at_mean_arrival clk]
set shift_inputs [get_ports -filter "name != clk && name != reg_clk && name != tck && direction == input" *]
set_input_delay {*}$shift_reference -max 4000 $shift_inputs
set_input_delay {*}$shift_reference -min 0 $shift_inputs
set_output_delay {*}$shift_reference -max 4000 [all_outputs]
set_output_delay {*}$shift_reference -min 0 [all_outputs]
