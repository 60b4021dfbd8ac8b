# dpam_chain floorplan: outline, banks, pins, taps and power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.0f%%, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $core_utilization}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Banks
# Each lane's row holds two facing pairs, banks {0,1} for even y and {2,3}
# for odd y, so that the two x corners of one grid row meet in one channel.
# The even x bank is mirrored (MY), which turns its pins east to the channel.
# Macro origins stay on a 2.16 um grid, where rows and M4 tracks meet.
set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]
set bank_width 8.36
set bank_height 42.0
set pair_pitch [expr {2 * $bank_width + $bank_channel + $bank_pair_gap}]
set north_y [expr {floor(($core_top - $bank_height) / 2.16) * 2.16}]
set south_y $core_margin

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set name [$inst getName]
  if {![regexp {u_lane(\d)\.u_bank(\d)\.} $name -> lane bank]} {
    error "bank $name has no lane and bank number"
  }
  set pair [expr {$bank / 2}]
  set x [expr {$core_left + $bank_west_offset + $pair * $pair_pitch}]
  if {$bank % 2} {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {$lane == 0 ? $north_y : $south_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# No M4-M5 via within 60 nm of a bank's east or west edge. A via there has
# its M4 end too close to the SRAM's M4 blockage, and in runs r17 and r18 the
# router kept one on the M5 track beside bank 3 of lane 1 through every
# reroute, its neighbours' included.
set v4 [[ord::get_db_tech] findLayer V4]
set strip [expr {round(0.06 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $v4 [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $v4 [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
}

# Rows stop a halo short of every bank, and taps go in every row segment
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# Pins, evenly spread on M4 between two heights, in the order given
proc place_pin_column {side y_from y_to names} {
  global die_width
  set count [llength $names]
  set step [expr {($y_to - $y_from) / max($count - 1, 1)}]
  set x [expr {$side eq "west" ? 0.0 : $die_width}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$y_from + $i * $step}]
    set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name [lindex $names $i] -layer M4 -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
  }
}

proc bus {name from to} {
  set names {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# West edge, north to south: lane 0 samples and capture, table writes and
# control around the clock at mid height, then lane 1
set north [expr {$die_height - 3.0}]
set south 3.0
set middle [expr {$die_height / 2}]
place_pin_column west $north [expr {$middle + 18}] [concat [bus dfe_sample 0 23] [bus cap_data 0 31]]
place_pin_column west [expr {$middle + 17}] [expr {$middle + 2}] \
  [concat [bus tbl_data 0 63] tbl_valid [bus tbl_addr 0 7] tbl_ready]
place_pin_column west [expr {$middle + 1}] [expr {$middle - 1}] {rst_n clk_en clk run dfe_valid}
place_pin_column west [expr {$middle - 2}] [expr {$middle - 17}] \
  [concat cap_valid scan_en [bus scan_in 0 3] [bus scan_out 0 3] [bus tbl_data 64 127]]
place_pin_column west [expr {$middle - 18}] $south [concat [bus cap_data 32 63] [bus dfe_sample 24 47]]

# East edge: codes in bit order from the north end, so each lane's code
# leaves beside its own half, with the valid between the lanes
place_pin_column east $north [expr {$middle + 1}] [bus pa_code 0 145]
place_pin_column east $middle $middle pa_valid
place_pin_column east [expr {$middle - 1}] $south [bus pa_code 146 291]

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M1 and M2 rails, M5 straps, M6 straps as the block's pins
define_pdn_grid -name core -pins $power_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The thin rails carry little current sideways, so every cell needs an M5
# strap close by. Over the banks, channels and multipliers the pairs stand
# 1.08 um apart, since the channels' clock buffers and capture flops sit on
# rows only 6 um long between two banks.
set dense_width [expr {round(2.0 / 3.0 * $core_width / 2.16) * 2.16}]
set dense_pitch 1.08
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $dense_pitch -offset 0.3 \
  -number_of_straps [expr {int($dense_width / $dense_pitch)}]

# Barrels and output rank
# The east pairs count back from the core's east edge, so the code outputs'
# port buffers there sit beside a strap and not on the end of a long rail.
set east_pitch 2.16
set east_last [expr {$core_width - 0.5}]
set east_count [expr {int(($east_last - $dense_width - $dense_pitch) / $east_pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $east_pitch \
  -offset [expr {$east_last - ($east_count - 1) * $east_pitch}] -number_of_straps $east_count
add_pdn_stripe -grid core -layer $power_layer -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers [list M5 $power_layer]

# Banks join the M5 straps from their M4 supply stripes
define_pdn_grid -name banks -macro -cells fakeram7_256x32 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen
