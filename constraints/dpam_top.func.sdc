# dpam_top functional mode (ps, fF)

# Clocks
create_clock -name clk -period 888.8 -waveform {0 444.4} [get_ports clk]
create_clock -name axi_clk -period 1777.6 -waveform {0 888.8} [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The two clock ports may arrive up to 20 ps apart, and integration must meet
# that, so paths between the clocks carry the skew on top of the uncertainty
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 47 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival axi_clk]

# Partition registers' share of the mean. Where the partitions are blocks,
# their 13,480 registers are missing from the mean that the budgets count
# from. On run r09's routed trees that mean was 3.1 ps later at FF and 19.4 ps
# later at SS than the mean over every register, which flat timing uses, so
# the minimum input delays on clk are lowered by 5 and 20 ps there. The flow
# repairs hold with both corners loaded and takes the FF figure.
if {[get_property [get_cells u_chain0] is_hierarchical]} {
  set partition_offset 0
} elseif {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "fast"} {
  set partition_offset 20
} else {
  set partition_offset 5
}

# Samples
set_input_delay {*}$outside -max 360 [get_ports dfe_*]
set_input_delay {*}$outside -min [expr {-$partition_offset}] [get_ports dfe_*]

# Codes
set_output_delay {*}$outside -max 490 [get_ports pa_*]
set_output_delay {*}$outside -min 0 [get_ports pa_*]

# Register port and interrupt
set_input_delay {*}$outside_axi -max 800 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$outside_axi -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$outside_axi -max 800 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$outside_axi -min 0 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$outside_axi -max 800 [get_ports irq]
set_output_delay {*}$outside_axi -min 0 [get_ports irq]

# rst_n is asserted asynchronously and synchronized on clk, so it keeps only
# a one-cycle bound to its synchronizer and no hold check
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asserted asynchronously and synchronized on axi_clk, so it
# keeps only a one-cycle bound to its synchronizer and no hold check
set_max_delay -ignore_clock_latency 1777.6 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# Scan ports carry nothing in functional mode, but keep a half-cycle budget
set_input_delay {*}$outside -max 444.4 [get_ports scan_in*]
set_input_delay {*}$outside -min [expr {-$partition_offset}] [get_ports scan_in*]
set_output_delay {*}$outside -max 444.4 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
