# dpam_top settings

set design dpam_top
set macros {fakeram7_256x32 fakeram_256x128}
set blocks {dpam_chain}
set sdc_func constraints/dpam_top.func.sdc

# Floorplan
set die_width 200.0
set die_height 500.0
set core_margin 2.16
set pin_margin 8.64
set column_width 50.0
set partition_channel 8.0
set macro_halo 2.0
set bank_channel 10.0
set tap_master TAPCELL_ASAP7_75t_R

# Layers
set min_signal_layer M2
set min_clock_layer M4
set max_signal_layer M7
set power_layer M9

# Placement
set place_density 0.50

# Longest wire that repair leaves unbuffered. The table bus runs as 128
# parallel wires, whose extracted capacitance (0.25 fF/um) is 43% above the
# estimate's, so a BUFx2 driving 172 um of it read 295 ps on the placement
# estimate and 461 ps at SS after extraction (run r10).
set max_wire_length 80

# Scan chains by clock, stitched by location. The partitions' chains pass
# through the top on scan_in[15:0] and scan_out[15:0].
set scan_enable scan_en
set scan_chains {
  16 {clock clk in scan_in[16] out scan_out[16]}
  17 {clock axi_clk in scan_in[17] out scan_out[17]}
}
set sync_first_stage {*.stage1*}

# Timing groups for the stage reports, as report_checks options
set path_groups {
  capture_read {-from [get_cells -filter "ref_name =~ fakeram_256x128"]}
  staging_read {-from [get_cells -filter "ref_name =~ fakeram7_256x32"]}
  clk_en       {-through [get_pins u_chain*/clk_en]}
  tbl          {-through [get_pins u_chain*/tbl_*]}
  cap          {-through [get_pins u_chain*/cap_*]}
  dfe          {-from [get_ports dfe_*]}
  pa           {-to [get_ports pa_*]}
  axi_in       {-from [get_ports s_axi_*]}
  axi_out      {-to [get_ports {s_axi_* irq}]}
  crossing     {-from [get_clocks clk] -to [get_clocks axi_clk]}
  crossing_back {-from [get_clocks axi_clk] -to [get_clocks clk]}
  internal     {-from [all_registers] -to [all_registers]}
}

# Floorplan targets held by scripts/check_floorplan.tcl. The die is fixed,
# and the partitions make up most of its utilization.
set core_utilization 0.60
set utilization_margin 0.10
set pin_sides {
  west {dfe_* s_axi_* irq clk axi_clk rst_n axi_rst_n scan_*}
  east {pa_*}
}
set macro_orientations {
  u_chain* R0
  *u_buffer0.* MY
  *u_buffer1.* R0
  *u_buffer2.* MY
  *u_buffer3.* R0
  *u_stage0.* MY
  *u_stage1.* R0
  *u_stage2.* MY
  *u_stage3.* R0
}
