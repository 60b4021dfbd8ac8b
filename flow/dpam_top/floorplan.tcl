# dpam_top floorplan: outline, partitions, SRAMs, pins, taps and power grid

set block [ord::get_db_block]
set site_width 0.054
set dbu [$block getDbUnitsPerMicron]

# The pin margin east of the partitions holds rows for the code outputs'
# port buffers, wide enough for one pair of M7 straps
set chain_master [[ord::get_db] findMaster dpam_chain]
set chain_width [expr {[$chain_master getWidth] / double($dbu)}]
set chain_height [expr {[$chain_master getHeight] / double($dbu)}]
set chain_x [expr {floor(($die_width - $pin_margin - $chain_width) / 2.16) * 2.16}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Partitions stacked east of the column, chain 0 to the north, east edges at
# the pin margin. Origins on a 2.16 um grid keep their rows and tracks aligned.
set chains [instances_of dpam_chain]
set stack [expr {4 * $chain_height + 3 * $partition_channel}]
set chain_bottom [snap [expr {($die_height - $stack) / 2}] 2.16]
foreach inst $chains {
  regexp {u_chain(\d)} [$inst getName] -> index
  set y [expr {$chain_bottom + (3 - $index) * ($chain_height + $partition_channel)}]
  place_macro -macro_name [$inst getName] -location [list $chain_x $y] -orientation R0
}
puts [format "Partitions: %.2f x %.2f um at x %.2f, channels %.1f um" $chain_width $chain_height $chain_x $partition_channel]

# SRAMs in the west column as facing pairs (MY, channel, R0): capture buffer
# to the north, staging grid just south of the pins at mid height, beside the
# loader's registers. At the south end (run r07) the loader sat 140 to 200 um
# from its SRAMs and the enable path missed setup.
proc place_pairs {instances top_down start_y} {
  global core_margin bank_channel site_width macro_halo
  set y $start_y
  foreach {west east} $instances {
    set master [$west getMaster]
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    if {$top_down} {
      set y [expr {floor(($y - $height) / 2.16) * 2.16}]
    }
    set x [snap [expr {$core_margin + 3.0}] $site_width]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set x [snap [expr {$x + $width + $bank_channel}] $site_width]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    if {$top_down} {
      set y [expr {$y - 2 * $macro_halo}]
    } else {
      set y [expr {ceil(($y + $height + 2 * $macro_halo) / 2.16) * 2.16}]
    }
  }
}
place_pairs [instances_of fakeram_256x128] 1 [expr {$die_height - $core_margin}]
place_pairs [instances_of fakeram7_256x32] 1 [expr {$die_height / 2 - 8}]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# Pins on M4, spread evenly between two heights in the order given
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

# Register port, clocks, resets and the top's scan at mid height
set middle [expr {$die_height / 2}]
set axi_pins {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    lappend axi_pins [$bterm getName]
  }
}
place_pin_column west [expr {$middle + 20}] [expr {$middle + 2}] [lsort -dictionary $axi_pins]
place_pin_column west [expr {$middle + 1}] [expr {$middle - 1}] {axi_rst_n axi_clk clk rst_n}
place_pin_column west [expr {$middle - 2}] [expr {$middle - 6}] \
  [list irq scan_en "scan_in\[16\]" "scan_in\[17\]" "scan_out\[16\]" "scan_out\[17\]"]

# Samples and partition scan in each chain's row, clear of the middle band
foreach inst $chains {
  regexp {u_chain(\d)} [$inst getName] -> index
  set box [$inst getBBox]
  set low [expr {max([$box yMin] / double($dbu) + 2, $index == 1 ? $middle + 22 : 0)}]
  set high [expr {min([$box yMax] / double($dbu) - 2, $index == 2 ? $middle - 8 : $die_height)}]
  set names [concat [bus dfe_sample [expr {48 * $index}] [expr {48 * $index + 47}]] "dfe_valid\[$index\]" \
    [bus scan_in [expr {4 * $index}] [expr {4 * $index + 3}]] [bus scan_out [expr {4 * $index}] [expr {4 * $index + 3}]]]
  place_pin_column west $high $low $names

  # Codes opposite the partition's own pins
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^pa_(code|valid)(\[(\d+)\])?$} $pin -> kind - bit]} continue
    set port [expr {$kind eq "code" ? "pa_code\[[expr {292 * $index + $bit}]\]" : "pa_valid\[$index\]"}]
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M4 -location [list $die_width $y] -pin_size {0.192 0.024} -force_to_die_boundary
  }
}

# Power grid: M1 and M2 rails for the column, M7 straps over the whole die
# that join the partitions' M6 pins, then an M8 and M9 mesh under the bumps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 at 5.4 um so both supplies cross every 8.36 um staging SRAM. The
# first pair sits over the short rows west of the SRAMs (2.16 to 3.13 um),
# whose rails reach no other strap. Offsets give a strap's centre.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.2 -pitch 5.4 -offset 0.24

# One more M7 pair over the partitions' centre line. Sign-off's IR solver
# feeds each partition's whole current into its M6 pins at that line, and the
# M6 pin between it and the nearest regular strap (1.9 um) held 14 of the
# 17.7 mV that run r08 read. The pair straddles the line, 0.244 um either side.
set chain_centre [expr {$chain_x + $chain_width / 2}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.2 -pitch [expr {$die_width - 2 * $core_margin}] \
  -offset [expr {$chain_centre - 0.244 - $core_margin}]

# M8 and M9 carry no signals, so both are a mesh of 2 um straps (the
# layers' maximum width) with VDD and VSS 3.125 um apart. Eight pairs fit in
# the 50 um bump pitch, and one pair is centred on every bump row and column,
# so each bump footprint holds three straps of its own net. M7 then carries a
# partition's current at most 3.2 um to an M8 strap of the same net.
set mesh_pitch 6.25
set mesh_width 2.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_first [expr {25.0 - $mesh_pitch / 4}]
set mesh_offset [expr {fmod($mesh_first - $core_margin - $mesh_width / 2, $mesh_pitch / 2) + $mesh_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
# Stacked vias at the default cut pitch stand 34 nm apart on V6, where the
# rules want 45 nm (V6.S.1-2-3 in run r09)
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions join from their M6 pins, SRAMs from their M4 stripes
define_pdn_grid -name partitions -macro -cells dpam_chain
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name srams -macro -cells {fakeram7_256x32 fakeram_256x128} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M7}
pdngen
