# Eresma-RMP scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank has a typical Liberty view only, so it is derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
# Its setup and hold times are made 10% larger too. The early factor scales hold checks, so it
# is above one as well (a bank write data pin at SS: hold 50 ps, 45 ps at 0.90 and 55 ps at 1.10).
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# Drive every input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Shift mode is defined by scan_en held at 1, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Load the ports
set west_in [get_ports {desc_valid desc_base* desc_stride* desc_indexed desc_count* desc_mask* desc_id* idx_valid idx_data* drain_ready}]
set west_out [get_ports {desc_ready idx_ready drain_valid drain_data* drain_we* drain_id* drain_last}]
set east_in [get_ports {ret_valid* ret_data* ret_tag* ret_node*}]
set east_out [get_ports {req_valid* req_addr* req_tag* req_node*}]
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set north_other [get_ports {clk pclk rst_n presetn scan_en scan_in* scan_out*}]
# The west ports take the 4 fF of every other port in this mode.
set_load 4 [concat $west_in $west_out]
set_load 6 [concat $east_in $east_out]
set_load 4 [concat $apb_in $apb_out]
set_load 4 $north_other

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Scan chains 0 to 6, clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max 4500 $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max 4500 $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out

# Scan chain 7, pclk
set_input_delay {*}$pclk_edge -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[7]}]

# West edge, clk
set_input_delay {*}$clk_edge -max 355 $west_in
set_input_delay {*}$clk_edge -min 0 $west_in
set_output_delay {*}$clk_edge -max 355 $west_out
set_output_delay {*}$clk_edge -min 0 $west_out

# East edge, clk
set_input_delay {*}$clk_edge -max 445 $east_in
set_input_delay {*}$clk_edge -min 0 $east_in
set_output_delay {*}$clk_edge -max 445 $east_out
set_output_delay {*}$clk_edge -min 0 $east_out

# APB, pclk
set_input_delay {*}$pclk_edge -max 4500 $apb_in
set_input_delay {*}$pclk_edge -min 0 $apb_in
set_output_delay {*}$pclk_edge -max 4500 $apb_out
set_output_delay {*}$pclk_edge -min 0 $apb_out

# APB crossing
# Every clk to pclk and pclk to clk path belongs to the four-phase handshake, whose request and
# acknowledge pass two-stage synchronizers while address and data stay stable. The bound is the
# functional one, since the handshake must not depend on the shift clocks being equal.
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold across the handshake is not checked, because the synchronizers sample asynchronously.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$pclk_edge 0 [get_ports presetn]
# Both resets are asserted at any time and are released through two-stage synchronizers, so each
# path from the pins is bounded to one functional clk period and has no hold check.
set_max_delay 888.888 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
