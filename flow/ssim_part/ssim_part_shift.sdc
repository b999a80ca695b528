# ============================================================
# ssim_part_shift.sdc
# Scan-shift constraints of the partition
# ============================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# Clock
# ------------------------------------------------------------
set period 40.0

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# scan_en is held at 1 through scan shift: every clock gate is open and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The core reset is held inactive through scan shift. In test mode the
# top's reset synchronizer passes its pin straight through, so the port
# does not change while the chains shift.
set_case_analysis 1 [get_ports rst_core_n]

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
# Half the shift period on each side of the boundary, against the mean
# clock arrival at the port registers
set budget  [expr {0.5 * $period}]
set outside [at_mean_arrival clk_core]

set inputs [get_ports {cell_* xf_start rd_req rd_beam* rd_sample* test_mode scan_in*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0     $inputs

set outputs [get_ports {xf_beams_done* xf_saturated xf_cleared rd_valid rd_data* scan_out*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0     $outputs
