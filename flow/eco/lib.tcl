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

# Signal nets not on the given cells whose wires have a shape on M1 or M2
# (segments and vias) over one of them: old wires left where a removed cell
# stood, and wires over a new cell's pins
proc eco_covering_nets {insts} {
  set block [ord::get_db_block]
  set boxes {}
  set own [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set own [$inst getName] 1
  }
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set iterator [odb::new_dbWirePathItr]
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $shape]} {
        if {[lsearch -exact {M1 M2} [[$shape cget -layer] getName]] < 0} continue
        set rect [$shape cget -shape]
        foreach area $boxes {
          lassign $area x0 y0 x1 y1
          if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            set hit 1
            break
          }
        }
      }
    }
    odb::delete_dbWirePathItr $iterator
    if {!$hit} continue
    set on_own 0
    foreach iterm [$net getITerms] {
      if {[dict exists $own [[$iterm getInst] getName]]} {
        set on_own 1
        break
      }
    }
    if {!$on_own} {
      lappend found [$net getName]
    }
  }
  return $found
}

# A net loses its wire and is routed again from new guides. The global
# router's incremental step routes a changed net again only when its pins'
# places differ from the step's start, and a net that was only disconnected
# and connected again keeps its old places: it loses its wire and gets no
# guide, so the detailed router leaves it open (1,689 such nets in the
# fourth trial). Each released net therefore leaves one pin off until the
# incremental step has ended once, and gets it back in a second step
# (eco_global_route), so that its pins differ at both steps.
set ::eco_detached {}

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
      lappend ::eco_detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name]
    }
    lappend released $name
  }
  return $released
}

# Ends an incremental global route that eco_release has fed: the nets are
# routed once without their detached pins, then again with them
proc eco_global_route {congestion_file} {
  set block [ord::get_db_block]
  global_route -end_incremental
  global_route -start_incremental
  foreach item $::eco_detached {
    lassign $item inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm connect [$block findNet $net_name]
  }
  set ::eco_detached {}
  global_route -end_incremental -congestion_report_file $congestion_file
}

# Detailed route of the released nets. The router looks again at the pin
# access of every cell beside a changed one and stops (DRT-1231) at a pin
# whose old wire it cannot reach. The log names the cell, whose nets are
# then released too, up to three more times. Returns those nets.
#
# The clock tree's root nets carry the tree's non-default rule (double
# spacing). Kept with their wires, the router judged the root buffers' own
# M1 output pins against the rails by that rule (25 nm from the rail against
# 36 nm) wherever a changed net shared a routing tile with them, and could
# not clear those markers (94 of 100 after the second pass of the first
# trial). Nets that the ECO does not route again therefore lose the rule for
# the detailed route and get it back after it; their wires, drawn by the
# rule, stay as they are, and the change is reported.
proc eco_detailed_route {drc_file log_file report released} {
  set block [ord::get_db_block]
  set keep [dict create]
  foreach name $released {
    dict set keep $name 1
  }
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $keep [$net getName]]} continue
    set wire [$net getWire]
    lappend rules [list [$net getName] [$rule getName] [expr {$wire eq "NULL" ? -1 : [$wire count]}]]
    $net setNonDefaultRule NULL
  }
  puts $report "rule nets      [llength $rules] kept nets without their non-default rule while routing"
  flush $report
  set extra {}
  for {set round 1} {1} {incr round} {
    if {![catch {detailed_route -output_drc $drc_file -verbose 1 -drc_report_iter_step 1} message]} break
    if {$round >= 4 || ![string match *DRT-1231* $message] || ![file readable $log_file]} {
      eco_restore_rules $rules $report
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
    eco_global_route [file rootname $drc_file]_congestion_$round.rpt
  }
  eco_restore_rules $rules $report
  return $extra
}

# The non-default rules back on their nets. The router writes such a net's
# wire again without the rule's marks (the rule's widths are the layers'
# own, so the shapes stay); a net whose wire changed its number of shapes
# is named in the report.
proc eco_restore_rules {rules report} {
  set block [ord::get_db_block]
  set changed {}
  foreach item $rules {
    lassign $item name rule_name length
    set net [$block findNet $name]
    set rule [$block findNonDefaultRule $rule_name]
    if {$net eq "NULL" || $rule eq "NULL"} {
      error "ECO: cannot restore rule $rule_name on $name"
    }
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if {($wire eq "NULL" ? -1 : [$wire count]) != $length} {
      lappend changed $name
    }
  }
  puts $report "rule nets      [llength $changed] of them with another number of wire shapes: $changed"
  flush $report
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
