# clocks
create_clock -name core_clk -period 7.8125 [get_ports {core_clk}]
create_clock -name ring_clk -period 40.0 [get_ports {ring_clk}]

# test controls
# Functional operation holds test_mode low: the resets are released through their synchronisers, never through the test bypass, and the scan enable's qualifier holds the clock gates' test enables and the SRAMs' scan disable off.
set_case_analysis 0 [get_ports {test_mode}]

# clock margins
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk core_rst_n in_data[*] in_valid out_ready ring_clk ring_in_data[*] ring_in_valid ring_rst_n scan_en scan_in[*] test_mode}]
set_load 0.01 [get_ports {in_ready out_data[*] out_valid ring_out_data[*] ring_out_valid scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers, so these come after the drivers, loads and case analysis.
set_propagated_clock [get_clocks {core_clk}]
set_propagated_clock [get_clocks {ring_clk}]

# west stream
set_input_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -max 3.9 [get_ports {in_data[*] in_valid}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -min 0.0 [get_ports {in_data[*] in_valid}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -max 3.9 [get_ports {in_ready}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -min 0.0 [get_ports {in_ready}]

# east stream
set_input_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -max 3.1 [get_ports {out_ready}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -min 0.0 [get_ports {out_ready}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -max 3.1 [get_ports {out_data[*] out_valid}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -min 0.0 [get_ports {out_data[*] out_valid}]

# register ring
set_input_delay -clock ring_clk -reference_pin [get_pins {u_regs.mix_b[1]$_SDFF_PP0_/CLK}] -max 18.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_regs.mix_b[1]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_regs.mix_b[1]$_SDFF_PP0_/CLK}] -max 18.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_regs.mix_b[1]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan chains
set_input_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -max 1.953125 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -max 1.953125 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_regs.mix_b[1]$_SDFF_PP0_/CLK}] -max 10.0 [get_ports {scan_in[7]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_regs.mix_b[1]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_regs.mix_b[1]$_SDFF_PP0_/CLK}] -max 10.0 [get_ports {scan_out[7]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_regs.mix_b[1]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {scan_out[7]}]

# resets
# core_rst_n is asserted asynchronously, so it has no launching clock. Its path is bounded to one core period instead.
set_max_delay -ignore_clock_latency 7.8125 -from [get_ports {core_rst_n}]
# core_rst_n is released through a synchroniser (or by the tester in test mode), so removal is not timed from the port.
set_false_path -hold -from [get_ports {core_rst_n}]
# ring_rst_n is asserted asynchronously, so it has no launching clock. Its path is bounded to one ring period instead.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {ring_rst_n}]
# ring_rst_n is released through a synchroniser (or by the tester in test mode), so removal is not timed from the port.
set_false_path -hold -from [get_ports {ring_rst_n}]

# configuration and status crossings
# The held set and the request cross from the ring clock into two-flop synchronisers. The bound of one core period keeps the data ahead of the synchronised request.
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks {ring_clk}] -to [get_clocks {core_clk}]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks {ring_clk}] -to [get_clocks {core_clk}]
# Status and the acknowledge cross from the core clock into two-flop synchronisers. The bound of one ring period keeps the data ahead of the synchronised request.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks {core_clk}] -to [get_clocks {ring_clk}]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks {core_clk}] -to [get_clocks {ring_clk}]

# scan_en is left free in functional operation, where it has no effect. It is timed as a level from the core clock's side, as in the layout flow; its paths end at the qualifier, whose output test_mode holds.
set_input_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -max 1.953125 [get_ports {scan_en}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_en}]
