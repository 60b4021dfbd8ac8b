# Incremental routing helpers of the ECO's patch and repair steps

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

# Start cells within 1.5 um across and 0.6 um up or down of a new cell
proc eco_neighbours {new_insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin_x [expr {int(1.5 * $dbu)}]
  set margin_y [expr {int(0.6 * $dbu)}]
  set boxes [lmap inst $new_insts {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]
  }]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [lsearch -exact $new_insts $inst] >= 0} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# A net without its wire is routed only if the global router takes it as
# changed, so one of its pins is connected again
proc eco_release {names} {
  set block [ord::get_db_block]
  set released {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    lappend released $name
  }
  return $released
}

# Detailed route of the released nets. The router looks again at the pin
# access of every cell beside a changed one and stops (DRT-1231) at a pin
# whose old wire it cannot reach. The log names the cell, whose nets are
# then released too, up to three more times. Returns those nets.
proc eco_detailed_route {drc_file log_file report} {
  set block [ord::get_db_block]
  set extra {}
  for {set round 1} {1} {incr round} {
    if {![catch {detailed_route -output_drc $drc_file -verbose 1 -drc_report_iter_step 1} message]} break
    if {$round >= 4 || ![string match *DRT-1231* $message] || ![file readable $log_file]} {
      error $message
    }
    set stopped {}
    set log [open $log_file]
    foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} [read $log]] {
      lappend stopped $name
    }
    close $log
    set insts {}
    foreach name [lsort -unique $stopped] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
    puts $report "route round $round stopped at [lsort -unique $stopped]"
    flush $report
    global_route -start_incremental
    lappend extra {*}[eco_release [eco_cell_nets $insts]]
    global_route -end_incremental
  }
  return $extra
}
