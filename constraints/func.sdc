# Wadmal-PSE functional mode

# Clocks
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Mode
# Hold scan off: the scan muxes, the clock gates' test enables and the reset synchronizer bypass stay in their functional state.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off: the reset synchronizers are in use and the SRAM enables are free.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Take a wider derate on the SRAMs because their views are typical only
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# Scan chains 0 to 15 run on clk, chain 16 on pclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}

# clk: point input, AXI4-Stream
set_input_delay {*}$clk_arrival -max 470 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$clk_arrival -max 470 [get_ports s_axis_tready]
set_output_delay {*}$clk_arrival -min 0 [get_ports s_axis_tready]

# clk: results, AXI4-Stream
set_input_delay {*}$clk_arrival -max 375 [get_ports m_axis_tready]
set_input_delay {*}$clk_arrival -min 0 [get_ports m_axis_tready]
set_output_delay {*}$clk_arrival -max 375 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# clk: scan chains, 30% of the period
set_input_delay {*}$clk_arrival -max 281.4 [get_ports $clk_scan_in]
set_input_delay {*}$clk_arrival -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_arrival -max 281.4 [get_ports $clk_scan_out]
set_output_delay {*}$clk_arrival -min 0 [get_ports $clk_scan_out]

# pclk: configuration, APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_arrival -max 4500 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 4500 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0 $apb_outputs

# pclk: scan chain, 30% of the period
set_input_delay {*}$pclk_arrival -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_arrival -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {scan_out[16]}]

# Crossings between clk and pclk
# Bound each crossing to one clk period and drop its hold check: the clocks are asynchronous, and every crossing ends in a two-flop synchronizer or in data held stable by the request and acknowledge handshake.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound in the other direction, for the configuration copy and the pclk side of both handshakes.
set_max_delay 938 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The receiving synchronizer or handshake makes hold between the asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same in the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Bound rst_n to one clk period from the pin and drop its hold check. It is asserted asynchronously and released through its own two-flop synchronizers, whose asynchronous clear forces s_axis_tready and m_axis_tvalid low at once.
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers release rst_n, so its arrival has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# Bound presetn the same way. Its synchronizers' asynchronous clear forces apb_pready low at once.
set_max_delay 938 -ignore_clock_latency -from [get_ports presetn]
# The synchronizers release presetn, so its arrival has no hold requirement.
set_false_path -hold -from [get_ports presetn]
