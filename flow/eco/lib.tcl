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
# repaired on global-route parasitics with the route stage's margins (when
# repair_margins is given: slew, capacitance, setup and hold in ps) with every
# start cell locked and untouchable, routed in detail, and nets left with
# markers are routed again, twice at most. The placement of start cells and
# the clock tree's cells stay; their wires are drawn again.
#
# The incremental route on the released database did not converge (run r14's
# record): with old wires kept, the router stopped with DRT-1231 at pins of
# untouched cells and judged the clock roots' pins by their double-spacing
# rule; a stop left the database without most of its wires; and nets that
# lost their wires without a moved pin got no guide. Routed whole, the level
# meets the router's rules as the release did.
proc eco_route_all {out prefix report start_names {repair_margins {}}} {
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

  if {[llength $repair_margins]} {
    lassign $repair_margins slew cap setup hold
    set statuses [dict create]
    foreach name $start_names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      dict set statuses $name [$inst getPlacementStatus]
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    set before [llength [$block getInsts]]
    global_route -start_incremental
    repair_design -slew_margin $slew -cap_margin $cap
    repair_timing -setup -repair_tns 100 -setup_margin $setup
    repair_timing -hold -hold_margin $hold
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/${prefix}_congestion.rpt
    dict for {name status} $statuses {
      set inst [$block findInst $name]
      $inst setPlacementStatus $status
      $inst setDoNotTouch 0
    }
    puts $report "repair         [expr {[llength [$block getInsts]] - $before}] buffers on global-route wires (margins slew $slew, cap $cap, setup $setup ps, hold $hold ps)"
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
