# ECO repair: slew, capacitance and hold on the extracted wires of the
# patched top, new buffers placed around the start cells, the nets they
# touch routed incrementally, then the rows filled again

source flow/lib/platform.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/eco/lib.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl
source scripts/clock_report.tcl

set corners {slow fast}
set block_views routed
set out build/$design
flow_read_db_corners $out/eco_2_route.odb $corners
set ::clock_tree_built 1
flow_read_sdc
flow_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Margins: slew and capacitance as at the top's route stage; hold 5 ps, the
# top's own ECO stage margin over its trigger of 0 (flow/stages/eco.tcl),
# which the released top meets (+8.9 ps at FF, run r13), so that only paths
# that the patch made short are repaired; setup only where it misses
set slew_margin 20
set cap_margin 10
set hold_margin 5
set setup_margin 5

proc eco_extract {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc eco_slack {} {
  set setup inf
  set hold inf
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max] * 1e12)}]
    set hold [expr {min($hold, [sta::worst_slack_scene $scene min] * 1e12)}]
  }
  return [list $setup $hold]
}

# Each net's pins, to find the nets that repair touches
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

# Sample and scan input hold from the mean clk arrival over every register.
# The top's SDC counts the input budgets from a top register near the mean of
# the top's registers and lowers the minimum input delays by a fixed offset
# for the partitions' registers, which the top sees as blocks. Flat timing of
# the hierarchy counts from the mean over every register, and on run r14's
# first ECO layout it missed hold at FF on two samples into the capture's tap
# registers that the repair, with the fixed offset, did not see. Here the
# mean over every register is the top's registers' arrivals (SRAMs included,
# as flat timing counts them) and, for each partition, the arrival at its clk
# pin plus the mean over its registers counted from that pin
# (partition_clock.tcl). The minimum input delays of dfe_* and scan_in* are
# then set from the SDC's own reference register to that mean, at FF, where
# hold binds.
proc eco_input_hold_offset {report} {
  global out corners
  set internal [dict create]
  set chain_registers 0
  foreach corner $corners {
    set file $out/reports/partition_clock_$corner.txt
    if {![file readable $file] || ![regexp {registers (\d+) mean_ps ([-0-9.]+)} [read [open $file]] -> count mean]} {
      error "ECO: no partition clock figure in $file"
    }
    dict set internal $corner $mean
    set chain_registers $count
  }
  set labels [array names ::clock_arrival::chosen clk,*]
  if {[llength $labels] != 1} {
    error "ECO: the SDC's clk reference register is not known ($labels)"
  }
  set ref_pin $::clock_arrival::chosen([lindex $labels 0])
  # latencies brings the timing up to date first; path arrivals read
  # before that are empty
  set latencies [dict get [::clock_arrival::latencies [list dpam_chain]] clk]
  set ref [::clock_arrival::at_vertex [lindex [$ref_pin vertices] 0] rise 1]
  set partitions [get_cells -filter "ref_name == dpam_chain" *]
  if {[llength $partitions] != 4} {
    error "ECO: [llength $partitions] partitions found, not 4"
  }
  set offsets [dict create]
  foreach corner $corners {
    set sum 0.0
    set top 0
    dict for {pin times} $latencies {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $times $corner]]}]
      incr top
    }
    set top_mean [expr {$sum / $top}]
    set pin_sum 0.0
    foreach inst $partitions {
      set pin [get_pins [get_full_name $inst]/clk]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set pin_sum [expr {$pin_sum + [sta::time_sta_ui [dict get $times clk $corner]]}]
    }
    set pin_mean [expr {$pin_sum / [llength $partitions]}]
    set chains [expr {[llength $partitions] * $chain_registers}]
    set all_mean [expr {($sum + $chains * ($pin_mean + [dict get $internal $corner])) / ($top + $chains)}]
    set ref_time [sta::time_sta_ui [dict get $ref clk $corner]]
    dict set offsets $corner [expr {$ref_time - $all_mean}]
    puts $report [format "clk means      %s: reference register %.1f ps, top registers %.1f ps (%d), partition clk pins %.1f ps + %.1f ps inside (%d registers), every register %.1f ps, offset %.1f ps" \
      $corner $ref_time $top_mean $top $pin_mean [dict get $internal $corner] $chains $all_mean [dict get $offsets $corner]]
  }
  set offset [dict get $offsets fast]
  if {$offset < 0} {
    set offset 0.0
  }
  foreach ports {dfe_* scan_in*} {
    set_input_delay -clock clk -reference_pin $ref_pin -min [format %.1f [expr {-$offset}]] [get_ports $ports]
  }
  puts $report [format "input hold     dfe_* and scan_in* minimum input delay -%.1f ps from the SDC's reference register (fast corner's offset; the SDC has -5)" $offset]
  flush $report
}

set report [open $out/reports/eco_repair.rpt w]
eco_extract $out/logs/eco_repair_before.spef
eco_input_hold_offset $report
lassign [eco_slack] setup hold
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out/reports/eco_repair_hold_before.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/reports/eco_repair_setup_before.rpt
puts $report [format "before         setup WNS %.1f ps, hold WNS %.1f ps (extracted, every corner)" $setup $hold]

set start_insts [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set before [eco_net_pins]

remove_fillers

# Start cells are locked while the repair's cells are legalized. Cells that
# the repair resizes are counted below and by sign-off (cells_resized).
global_route -start_incremental
set repair_args {}
if {[info exists max_wire_length]} {
  set repair_args [list -max_wire_length $max_wire_length]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_args
if {$setup < 0} {
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin

# Only the repair's own cells are legalized
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr added
  }
}
detailed_placement
dict for {name status} $start_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
puts $report "cells added    $added"

set after [eco_net_pins]
set changed {}
set added_insts {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added_insts $inst
  }
}
set drc_file $out/reports/eco_repair_drc.rpt
global_route -end_incremental -congestion_report_file $out/reports/eco_repair_congestion.rpt
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    puts $report "resized $name [dict get $start_masters $name] to [[$inst getMaster] getName]"
    incr resized
  }
}
puts $report "cells resized  $resized"
if {[llength $changed]} {
  # Routed whole, as the patch step routes (eco_route_all)
  puts $report "nets changed   [llength $changed]"
  eco_route_all $out eco_repair $report [dict keys $start_insts]
} else {
  puts $report "nets rerouted  0: the repair changed nothing"
}

set unrouted [eco_unrouted_nets]
puts $report "unrouted nets  [llength $unrouted] [lrange $unrouted 0 9]"
flush $report
if {[llength $unrouted]} {
  error "ECO: [llength $unrouted] nets have no wire after the repair's route"
}

filler_placement $fill_cells
# The released final database is read back from its DEF and keeps no
# global connection rules, so global_connect alone left every new cell's
# supply pins open (run r14's first sign-off: sign-off's IR could not count
# 301 cells). The rules are the top's floorplan rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts $report "open supplies  $open_supplies supply pins on no net"
if {$open_supplies} {
  error "ECO: $open_supplies supply pins on no net"
}
check_placement

# Saved before the extraction below, which drops the router's patches
flow_save $out/5_eco.odb

eco_extract $out/logs/eco_repair_after.spef
lassign [eco_slack] setup hold
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out/reports/eco_repair_hold_after.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/reports/eco_repair_setup_after.rpt
clock_report $out/reports/eco_clock.rpt
set markers [expr {[file exists $drc_file] ? [regexp -all -line {^violation type} [read [open $drc_file]]] : 0}]
puts $report [format "after          setup WNS %.1f ps, hold WNS %.1f ps (extracted, every corner)" $setup $hold]
puts $report "DRC markers    $markers"
close $report
puts [read [open $out/reports/eco_repair.rpt]]
