# Copied by 'make handoff-views' from constraints/fme_top_bist.sdc
# Unit top, at-speed memory BIST mode
# Units are the kit's: ps and fF.

# Clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode: scan off, so the scan clock muxes pass reg_clk and tck. No pin
# holds the BIST controllers, so this mode has the functional constraints and
# times the March paths into all 40 macros at the core period.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl

# Core clock interfaces: AXI read master
set core_reference [at_mean_arrival clk]
set axi_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set_input_delay {*}$core_reference -max 445 $axi_inputs
set_input_delay {*}$core_reference -min 0 $axi_inputs
set_output_delay {*}$core_reference -max 445 $axi_outputs
set_output_delay {*}$core_reference -min 0 $axi_outputs

# Core clock interfaces: candidates, results and scan data
set stream_inputs [get_ports {cand_valid cand_tag* cand_blk_* cand_mv_* cand_ref* cand_filter_* cand_cost* cand_src* res_ready scan_in*}]
set stream_outputs [get_ports {cand_ready res_valid res_tag* res_mv_* res_cost* scan_out*}]
set_input_delay {*}$core_reference -max 355 $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max 355 $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs

# Register port
set register_reference [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_reference -max 1800 $register_inputs
set_input_delay {*}$register_reference -min 0 $register_inputs
set_output_delay {*}$register_reference -max 1800 $register_outputs
set_output_delay {*}$register_reference -min 0 $register_outputs

# TAP, timed at the pins: 40% of the TCK period outside
set_input_delay -clock tck -max 16000 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 16000 [get_ports tdo]
set_output_delay -clock tck -min 0 [get_ports tdo]

# The reset pins are asynchronous and end in their domain's synchronizer.
# Each keeps a bound of its domain's period and no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_max_delay 40000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]

# The three clocks are asynchronous, and reg_clk and tck never meet. Every crossing is a synchronizer or a
# bundle held until its handshake completes, so each keeps a bound of one
# core period for skew between the bundle's bits, and no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {reg_clk tck}]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# With scan_en held at 0 no scan input reaches a flop, so the scan inputs'
# paths into the chains of reg_clk and tck carry nothing in this mode. They
# keep the bound of the register port's period, without the core tree's
# latency that the input delay's reference adds. Shift mode times them on
# the core clock.
# The chains are stitched in the layout, so the bound applies only once the
# netlist holds scan flops.
if {[llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]]} {
    set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {reg_clk tck}]
    # The core clock's chains alike, the engines' among them: a scan input
    # ends only at scan inputs of flops whose scan enable is 0 in this mode,
    # in the top and behind the engines' scan_in pins (check-scan-in-fanout
    # shows it on the flat unit in this mode), so no flop takes its value. They get a second core period for setup, and
    # keep their hold check at the first edge. Timed in one period, they read
    # -46.7 ps flat in run 047 (through the engines' hold cells at their scan
    # inputs), and met through the engines' models, whose setup arcs carry
    # no derate.
    set_multicycle_path -setup 2 -from [get_ports scan_in*] -to [get_clocks clk]
    set_multicycle_path -hold 1 -from [get_ports scan_in*] -to [get_clocks clk]
}
