# dpam_chain functional mode (ps, fF)

# Clock
create_clock -name clk -period 888.8 -waveform {0 444.4} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays get 10% each way
# and their setup and hold times 10% more. -cell_delay leaves timing checks
# alone, and a hold check takes the -early factor, so both checks get 1.10.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples: the top's 360 ps plus 70 ps across the west column
set_input_delay {*}$outside -max 430 [get_ports dfe_*]
set_input_delay {*}$outside -min 0 [get_ports dfe_*]

# Codes: the top's 490 ps plus 50 ps to the east pins
set_output_delay {*}$outside -max 540 [get_ports pa_*]
set_output_delay {*}$outside -min 0 [get_ports pa_*]

# Table writes, from the top's loader
set_input_delay {*}$outside -max 444.4 [get_ports {tbl_valid tbl_addr* tbl_data*}]
set_input_delay {*}$outside -min 0 [get_ports {tbl_valid tbl_addr* tbl_data*}]
set_output_delay {*}$outside -max 444.4 [get_ports tbl_ready]
set_output_delay {*}$outside -min 0 [get_ports tbl_ready]

# Capture, to the top's capture buffer
set_output_delay {*}$outside -max 444.4 [get_ports cap_*]
set_output_delay {*}$outside -min 0 [get_ports cap_*]

# Control from the top's clock control and reset stages
set_input_delay {*}$outside -max 444.4 [get_ports {clk_en run rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {clk_en run rst_n}]

# Scan ports carry nothing in functional mode, but keep a half-cycle budget
set_input_delay {*}$outside -max 444.4 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 444.4 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
