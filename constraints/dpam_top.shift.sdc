# dpam_top scan shift mode (ps, fF)

# Clock, driven by the tester on both clock ports
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {clk axi_clk}]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# Every scan flop shifts and every clock gate is open while scan_en is 1
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports hold still during shift, but keep half the scan period
set_input_delay {*}$outside -max 5000 [get_ports {dfe_* s_axi_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {dfe_* s_axi_*} -filter "direction == input"]
set_output_delay {*}$outside -max 5000 [get_ports {pa_* s_axi_* irq} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {pa_* s_axi_* irq} -filter "direction == output"]

# rst_n and axi_rst_n are asserted asynchronously and synchronized in their
# own domains, so they keep only a bound to their synchronizers and no hold check
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
