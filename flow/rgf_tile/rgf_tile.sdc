# Filter tile, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk
set clk_period 909
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Sign-off holds scan_en and test_mode at 0 in this mode. The flow leaves
# them free, so that the scan shift paths are timed and get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port drivers and loads
# The tile's timing views leave the drivers out, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every input is launched by a register of the top next to the tile's edge
# and captured by a register right behind the port, so the top takes 60% of
# the period and the tile the rest. The same split holds for the outputs.
set reference [at_mean_arrival clk]
set outside [expr {0.6 * $clk_period}]

# Hold at the data inputs
# The top times these inputs against the tile's fast view, which leaves out the
# 5% OCV on the tile's own clock tree. Flat timing read the input registers
# 6.6 to 13.4 ps worse than the view at the same pins, so the flow's hold repair
# asks for 16 ps more here. Sign-off and the views keep the true budget.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::timing_view]} {
  set input_hold 0
} else {
  set input_hold -16
}

# Window row, center guidance and wake level
set window_ports [get_ports {win_wake win_valid win_pass[*] win_row[*] win_i[*] win_g[*] center_g[*]}]
set_input_delay {*}$reference -max $outside $window_ports
set_input_delay {*}$reference -min $input_hold $window_ports

# Table bus
set table_ports [get_ports {tbl_we tbl_copy tbl_addr[*] tbl_data[*]}]
set_input_delay {*}$reference -max $outside $table_ports
set_input_delay {*}$reference -min $input_hold $table_ports

# Reset, synchronous to clk
set_input_delay {*}$reference -max $outside [get_ports rst_n]
set_input_delay {*}$reference -min 0 [get_ports rst_n]

# Result
set result_ports [get_ports {pix_valid pix_pass[*] pix_data[*]}]
set_output_delay {*}$reference -max $outside $result_ports
set_output_delay {*}$reference -min 0 $result_ports

# Scan
# scan_en and test_mode are constant in functional operation. The flow times
# them at this period only so that their trees stay shallow, and test_mode
# reaches the root clock gate, clocked near the top of the tree, so the top
# gets 20% of the period.
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$reference -max [expr {0.2 * $clk_period}] $test_ports
set_input_delay {*}$reference -min 0 $test_ports
set_input_delay {*}$reference -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$reference -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[*]}]
