# ============================================================
# ssim_top_func.sdc
# Functional-mode constraints of the top level
# ============================================================

# ============================================================
# Clocks
# ============================================================

create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_reg  -period 50.0  [get_ports clk_reg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================
# Mode
# ============================================================

# Functional mode: shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================
# Drivers and loads
# ============================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================
# clk_core interfaces
# ============================================================

set core_clock [at_mean_arrival clk_core]

# Tile stream
set tile_inputs [get_ports {tile_valid tile_last tile_data[*]}]
set_input_delay  {*}$core_clock -max 3.5 $tile_inputs
set_input_delay  {*}$core_clock -min 0.0 $tile_inputs
set_output_delay {*}$core_clock -max 3.5 [get_ports tile_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports tile_ready]

# Echo stream
set echo_outputs [get_ports {echo_valid echo_last echo_data[*]}]
set_input_delay  {*}$core_clock -max 4.0 [get_ports echo_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports echo_ready]
set_output_delay {*}$core_clock -max 4.0 $echo_outputs
set_output_delay {*}$core_clock -min 0.0 $echo_outputs

# Scan chains 0 to 10
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core_clock -max 4.0 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# ============================================================
# clk_reg interfaces
# ============================================================

set reg_clock [at_mean_arrival clk_reg]

# Register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_clock -max 22.0 $reg_inputs
set_input_delay  {*}$reg_clock -min 0.0  $reg_inputs
set_output_delay {*}$reg_clock -max 22.0 $reg_outputs
set_output_delay {*}$reg_clock -min 0.0  $reg_outputs

# Scan chain 11
set_input_delay  {*}$reg_clock -max 22.0 [get_ports {scan_in[11]}]
set_input_delay  {*}$reg_clock -min 0.0  [get_ports {scan_in[11]}]
set_output_delay {*}$reg_clock -max 22.0 [get_ports {scan_out[11]}]
set_output_delay {*}$reg_clock -min 0.0  [get_ports {scan_out[11]}]

# ============================================================
# Asynchronous resets
# ============================================================

set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_clock  0.0 [get_ports rst_reg_n]

# Each reset enters through its own reset synchronizer and is released on
# its clock there, so only its arrival within one core period is bounded.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# The assertion is asynchronous: no removal check applies at the port.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ============================================================
# Crossings between clk_reg and clk_core
# ============================================================

# The register port crosses by a four-phase handshake through two-flop
# synchronizers, and the request and read data are held stable by the
# driving side until the handshake completes. Bound the skew of the crossing
# to one period of clk_core.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Synchronizers and held data make hold between the asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
