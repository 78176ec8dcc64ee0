# Filter tile, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift mode by definition: every flop takes its scan input and every clock
# gate is open. OpenSTA then passes no edge through the gates, so registers
# behind them are timed by sign-off only.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The same split as in functional mode: 60% of the period outside the tile.
set reference [at_mean_arrival clk]
set outside [expr {0.6 * $clk_period}]

# Scan chains
set_input_delay {*}$reference -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$reference -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[*]}]

# Functional inputs, held still by the tester while shifting
set functional_inputs [get_ports {rst_n win_* center_g[*] tbl_*}]
set_input_delay {*}$reference -max $outside $functional_inputs
set_input_delay {*}$reference -min 0 $functional_inputs

# Result
set result_ports [get_ports {pix_valid pix_pass[*] pix_data[*]}]
set_output_delay {*}$reference -max $outside $result_ports
set_output_delay {*}$reference -min 0 $result_ports
