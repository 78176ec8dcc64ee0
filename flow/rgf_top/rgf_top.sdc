# rgf_top, functional mode (ps, fF)

set clk_period 909
set pclk_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Sign-off holds scan_en and test_mode at 0 in this mode. The flow leaves them free, so
# that the shift paths of the top's own chains are timed and get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Free in the flow, the test controls also reach the pclk flops, where the crossing
  # bound below would time them against clk edges unrelated to pclk. They are static
  # in every mode, so the flow leaves those paths out.
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
}

# Drivers and loads
# Timing views are written without port drivers, as for the tile.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM ships a typical view only, so its cell delays get 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# Stream ports on clk
set clk_outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay {*}$clk_outside -max 360 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max 410 $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# Scan ports
# The chains carry nothing in this mode, so their ports get a nominal 10 ps outside the
# top, which keeps the tiles' scan pins and the flow's free test controls timed. Chain
# 111 holds the pclk flops and is timed on pclk.
set scan_inputs {scan_en test_mode}
set scan_outputs {}
for {set chain 0} {$chain < 111} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set scan_inputs [get_ports $scan_inputs]
set scan_outputs [get_ports $scan_outputs]
set_input_delay {*}$clk_outside -max 10 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 10 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# APB and interrupt on pclk
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# The pclk scan chain
set_input_delay {*}$pclk_outside -max 10 [get_ports {scan_in[111]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[111]}]
set_output_delay {*}$pclk_outside -max 10 [get_ports {scan_out[111]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[111]}]

# Nothing reads scan_out in this mode, where each port carries the last flop of its
# chain, and the tester samples the ports only in shift. A tile's chain would otherwise
# need to cross the whole die to the east edge in one clk period, so setup to these
# ports is left out here. The shift mode times them, and the hold check stays.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Resets
# rst_n and presetn are asynchronous and reach only the first flop of their reset
# synchronizer. The zero input delay only gives each port a start point for the bound.
# Bounding them to one clk period keeps the reset's arrival inside the synchronizer's
# first cycle, and hold has no meaning on an asynchronous edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Only the APB bridge crosses, through two-flop synchronizers with its request data held
# stable behind them. One clk period bounds each path, which is shorter than any
# synchronizer's latency in either domain, and the unrelated edges give hold no meaning.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
