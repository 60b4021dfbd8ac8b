# Route: global route, antenna check and repair, detailed route and fill

source flow/lib/platform.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl
source flow/$::env(FLOW_DESIGN)/clock.tcl
source scripts/clock_report.tcl

set corners {slow fast}
set block_views routed
flow_read_db_corners build/$design/4_cts.odb $corners
set ::clock_tree_built 1
flow_read_sdc
flow_layers
set_dont_use $dont_use_cells

set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -congestion_report_file build/$design/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Leaf clock nets that detour around a bank show their slew only on routed
# wires. The level's clock plan mends them, and the design is routed again.
if {[info procs clock_after_global_route] ne "" && [clock_after_global_route]} {
  detailed_placement
  global_route -congestion_report_file build/$design/reports/route_congestion.rpt -verbose
  estimate_parasitics -global_routing
}
clock_report build/$design/reports/route_clock.rpt

# Routed clock wires shift the tree from its estimate: repair again, and
# reroute only the nets that the repair and legalization touched. The slew
# margin covers the step from global route to extracted wires, and a level
# may give hold a margin of its own here for the same step.
if {![info exists route_hold_margin]} {
  set route_hold_margin $hold_margin
}
global_route -start_incremental
set repair_args {}
if {[info exists max_wire_length]} {
  set repair_args [list -max_wire_length $max_wire_length]
}
repair_design -slew_margin 20 -cap_margin 10 {*}$repair_args
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file build/$design/reports/route_congestion.rpt
estimate_parasitics -global_routing
flow_report route_global
flow_report_corners route_global $corners

# ASAP7's technology LEF has no antenna rules, so this finds nothing today.
# It stays so that a kit with rules gets its repair here.
set antennas [check_antennas -report_file build/$design/reports/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
}

set drc_file build/$design/reports/route_drc.rpt
# The router's markers after each of its iterations, for the run records:
# which violations it meets first and which stay longest (reports only)
file mkdir build/$design/reports/route_drc_iterations
detailed_route -output_drc $drc_file -verbose 1 -drc_report_iter_step 1
foreach report [glob -nocomplain $drc_file-*] {
  file rename -force $report build/$design/reports/route_drc_iterations/[file tail $report]
}

# Nets left with markers (seen at the banks' M4 pins) are routed again from
# their guides, with every other wire in place
proc route_marker_nets {drc_file} {
  set names {}
  if {[file exists $drc_file]} {
    set report [open $drc_file]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
      lappend names $name
    }
    close $report
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

for {set round 1} {$round <= 2} {incr round} {
  set nets [route_marker_nets $drc_file]
  if {![llength $nets]} break
  puts "Route: round $round, [llength $nets] nets with markers routed again"
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $drc_file -verbose 1
}
set antennas [check_antennas -report_file build/$design/reports/antenna.rpt]

# Fill every row, then tie the new cells to the grid
filler_placement $fill_cells
global_connect
check_placement

set markers [expr {[file exists $drc_file] ? [regexp -all -line {^violation type} [read [open $drc_file]]] : 0}]
flow_report route
set report [open build/$design/reports/route.rpt a]
puts $report "DRC markers    $markers"
puts $report "antenna nets   $antennas"
close $report
flow_save build/$design/5_route.odb
