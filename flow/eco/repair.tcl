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

set report [open $out/reports/eco_repair.rpt w]
eco_extract $out/logs/eco_repair_before.spef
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
