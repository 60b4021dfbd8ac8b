# Routing helpers of the ECO's patch and repair steps

# Signal nets on the pins of the given cells
proc eco_cell_nets {insts} {
  set names {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# Signal nets with two pins or more and no wire
proc eco_unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Whole-level route on the ECO's placement, as the top's route stage routes
# it: every signal and clock wire is taken up, the level is routed globally,
# hold is repaired on global-route parasitics (when a margin in ps is given)
# with every start cell locked, the level is routed in detail, and nets left with
# markers are routed again, twice at most. The placement of start cells and
# the clock tree's cells stay; their wires are drawn again.
#
# The incremental route on the released database did not converge (run r14's
# record): with old wires kept, the router stopped with DRT-1231 at pins of
# untouched cells and judged the clock roots' pins by their double-spacing
# rule; a stop left the database without most of its wires; and nets that
# lost their wires without a moved pin got no guide. Routed whole, the level
# meets the router's rules as the release did.
proc eco_route_all {out prefix report start_names {hold_margin ""}} {
  global min_signal_layer max_signal_layer
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts $report "wires removed  $destroyed nets, routed again whole"
  flush $report
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
  global_route -congestion_report_file $out/reports/${prefix}_congestion.rpt -verbose
  estimate_parasitics -global_routing

  # Hold repair only: it adds delay buffers and resizes nothing, so no start
  # cell changes (marking start cells untouchable made the resizer stop with
  # RSZ-3006 on a net whose loads they were)
  if {$hold_margin ne ""} {
    set statuses [dict create]
    foreach name $start_names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      dict set statuses $name [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    set before [llength [$block getInsts]]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/${prefix}_congestion.rpt
    dict for {name status} $statuses {
      [$block findInst $name] setPlacementStatus $status
    }
    puts $report "hold repair    [expr {[llength [$block getInsts]] - $before}] buffers on global-route wires (margin $hold_margin ps)"
    flush $report
  }

  set drc_file $out/reports/${prefix}_drc.rpt
  file mkdir $out/reports/${prefix}_drc_iterations
  detailed_route -output_drc $drc_file -verbose 1 -drc_report_iter_step 1
  foreach file [glob -nocomplain $drc_file-*] {
    file rename -force $file $out/reports/${prefix}_drc_iterations/[file tail $file]
  }
  for {set round 1} {$round <= 2} {incr round} {
    set names {}
    if {[file exists $drc_file]} {
      set in [open $drc_file]
      foreach {match name} [regexp -all -inline {net:(\S+)} [read $in]] {
        lappend names $name
      }
      close $in
    }
    set nets {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    if {![llength $nets]} break
    puts $report "route round $round: [llength $nets] nets with markers routed again"
    flush $report
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $drc_file -verbose 1
  }
  set markers [expr {[file exists $drc_file] ? [regexp -all -line {^violation type} [read [open $drc_file]]] : 0}]
  puts $report "DRC markers    $markers"
  flush $report
  return $markers
}
