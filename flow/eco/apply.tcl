# ECO patch: the patched synthesis's changed cones, copied into the released
# top database, placed around the start cells, stitched into scan, clocked
# from the built tree and routed incrementally

source flow/lib/platform.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/eco/lib.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

set corners {slow fast}
set block_views routed
set out build/$design
flow_read_db_corners $::env(ECO_START) $corners
set ::clock_tree_built 1
flow_read_sdc
flow_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $out/reports/eco_patch.rpt w]

# Start cells and their places
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers

# Patch lines
set touched {}
set macros {}
set new_insts {}
set registers {}
set clocks {}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The database keeps the netlist's escaped brackets in instance names
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst [eco_name $inst_name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

# A reference is "net NAME", "pin INSTANCE PIN" or "port NAME"
proc eco_resolve {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      return [eco_net [lindex $args 0]]
    }
    pin {
      set iterm [eco_iterm {*}$args]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [eco_net eco_[regsub -all {[^A-Za-z0-9_]} [join $args _] _]]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "ECO: no port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
  }
  error "ECO: unknown reference $kind $args"
}

# Every pin and port of one net onto another, and the first net removed
proc eco_merge_net {from to} {
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
  odb::dbNet_destroy $from
}

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {[string match #* $line] || ![string length [string trim $line]]} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    register {
      lassign $words - name type
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $type -> drive vt]} {
        error "ECO: register $name is a $type"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [eco_name $name]]
      [$inst findITerm SE] connect $scan_enable_net
      lappend new_insts $inst
      lappend registers $inst
    }
    cell {
      lassign $words - name type
      set master [$db findMaster $type]
      if {$master eq "NULL"} {
        error "ECO: no master $type"
      }
      lappend new_insts [odb::dbInst_create $block $master [eco_name $name]]
    }
    connect {
      set net [eco_resolve {*}[lrange $words 3 end]]
      set iterm [eco_iterm [lindex $words 1] [lindex $words 2]]
      set old [$iterm getNet]
      if {$old ne "NULL" && [$old getName] ne [$net getName]} {
        # The pin already drives a net that an earlier "pin" reference made
        # for its loads: those loads join the patch's own net. (Run r14's
        # first ECO moved the new registers' outputs off that net and left
        # their 14 loads undriven, which sign-off's structure check found.)
        eco_merge_net $old $net
      }
      $iterm connect $net
      lappend touched [$net getName]
    }
    rewire {
      set iterm [eco_iterm [lindex $words 1] [lindex $words 2]]
      if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        lappend macros [$iterm getInst]
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched [$old getName]
      }
      set net [eco_resolve {*}[lrange $words 3 end]]
      $iterm connect $net
      lappend touched [$net getName]
    }
    clock {
      lappend clocks [list [eco_name [lindex $words 1]] [eco_resolve {*}[lrange $words 2 end]]]
    }
    default {
      error "ECO: unreadable patch line: $line"
    }
  }
}
close $patch
puts $report "cells added    [llength $new_insts] ([llength $registers] registers)"

# Dead gates: a combinational cell none of whose outputs has a load goes,
# and its input nets are looked at again. Nets are held by name, since a
# handle to a destroyed net is not safe to use.
proc eco_has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc eco_combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(SDFH|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set removed {}
set queue $touched
while {[llength $queue]} {
  set net [$block findNet [lindex $queue end]]
  set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [eco_has_load $net]} continue
  set driver [clock_net_driver $net]
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  if {![eco_combinational $driver]} continue
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_has_load [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
  # The nets that stay keep wires that end where the cell stood
  lappend touched {*}[eco_cell_nets [list $driver]]
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  lappend queue {*}$inputs
}
puts $report "cells removed  [llength $removed]"
foreach name $removed {
  puts $report "removed $name"
}

# First places: the mean of the placed cells and ports on each new cell's
# nets, a few times over, so cells that meet only new cells follow them
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
foreach inst $new_insts {
  $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[$peer getPlacementStatus] eq "NONE" && ![dict exists $placed [$peer getName]]} continue
        lassign [eco_center $peer] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "ECO: [$inst getName] meets no placed cell"
  }
  $inst setPlacementStatus PLACED
}

# Clocks: each new register joins the leaf of its clock whose buffer is
# nearest, and is moved beside that buffer if it lies over 40 um away
set dbu [$block getDbUnitsPerMicron]
set leaf_limit [expr {40 * $dbu}]
foreach item $clocks {
  lassign $item name root
  set inst [$block findInst $name]
  lassign [eco_center $inst] x y
  set best ""
  set best_distance inf
  foreach leaf [clock_leaf_nets $root] {
    set driver [clock_net_driver $leaf]
    if {$driver ne "NULL"} {
      lassign [eco_center $driver] dx dy
    } elseif {[llength [$leaf getBTerms]]} {
      set box [[lindex [$leaf getBTerms] 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      continue
    }
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
      set best_place [list $dx $dy]
    }
  }
  if {$best eq ""} {
    error "ECO: no clock leaf below [$root getName] for $name"
  }
  if {$best_distance > $leaf_limit} {
    $inst setLocation {*}$best_place
  }
  [$inst findITerm CLK] connect $best
  lappend touched [$best getName]
  puts $report "clock $name leaf [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]] um"
}

# Legalize the new cells alone
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# Scan: each new register follows the nearest register of its clock's chain
set chains [dict create]
set orders [dict create]
set header {}
set scan_in [open $::env(ECO_SCAN_REPORT)]
while {[gets $scan_in line] >= 0} {
  if {[string match #* $line]} {
    lappend header $line
  } elseif {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+)} $line -> id clock chain_in chain_out]} {
    dict set chains $id [list $clock $chain_in $chain_out]
    dict set orders $id {}
  } elseif {[regexp {^(\d+) (\d+) (.+)$} $line -> id index name]} {
    dict lappend orders $id $name
  }
}
close $scan_in

proc eco_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc eco_scan_sink {net before out_port {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $before} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![eco_is_buffer [$iterm getInst]]} continue
    set output [[$iterm getInst] findITerm Y]
    set next_net [$output getNet]
    if {$next_net eq "NULL"} continue
    if {[lsearch -exact [$next_net getBTerms] $out_port] >= 0} {
      return $iterm
    }
    if {$depth < 12} {
      set found [eco_scan_sink $next_net $before $out_port [expr {$depth + 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc eco_chain_of {inst chains} {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  set names [lsort -unique [lmap clock $clocks {get_name $clock}]]
  dict for {id chain} $chains {
    if {[lindex $chain 0] eq $names && $id >= 16} {
      return $id
    }
  }
  error "ECO: no top chain for [$inst getName] on {$names}"
}

foreach inst $registers {
  set id [eco_chain_of $inst $chains]
  set order [dict get $orders $id]
  lassign [eco_center $inst] x y
  set best -1
  set best_distance inf
  set index 0
  foreach name $order {
    lassign [eco_center [$block findInst $name]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set before [$block findInst [lindex $order $best]]
  set link [[$before findITerm QN] getNet]

  # The pin that the stage's scan data reaches next, through any hold
  # buffers: the next stage's SI, or the scan output's port buffer. The new
  # register goes just ahead of that pin, behind the buffers.
  set out_port [$block findBTerm [lindex [dict get $chains $id] 2]]
  set next [eco_scan_sink $link $before $out_port]
  if {$next eq "NULL"} {
    error "ECO: chain $id breaks after [$before getName]"
  }
  set link [$next getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$inst getName]_scan]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $link
  $next disconnect
  $next connect $output
  lappend touched [$link getName] [$output getName]
  dict set orders $id [linsert $order [expr {$best + 1}] [$inst getName]]
  puts $report "scan [$inst getName] chain $id after [$before getName]"
}

set scan_out [open $out/reports/scan_chains.txt w]
puts $scan_out [join $header "\n"]
dict for {id chain} $chains {
  lassign $chain clock chain_in chain_out
  set order [dict get $orders $id]
  puts $scan_out "chain $id clock $clock in $chain_in out $chain_out length [llength $order] inversions [llength $order]"
  set index 0
  foreach name $order {
    puts $scan_out "$id $index $name"
    incr index
  }
}
close $scan_out
flow_save $out/eco_1_patch.odb

# Route: the level is routed whole on the ECO's placement, with hold
# repaired on global-route wires at the top's route stage margin (30 ps,
# flow/dpam_top/clock.tcl), as the release was. Slew, capacitance and setup
# are left to the repair step on extracted wires.
set start_names [dict keys $start]
eco_route_all $out eco_patch $report $start_names 30
set unrouted [eco_unrouted_nets]
puts $report "unrouted nets  [llength $unrouted] [lrange $unrouted 0 9]"
flush $report

# Start cells that moved
set moved 0
dict for {name place} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match FILLER* [lindex $place 0]]} continue
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [lrange $place 0 2]} {
    puts $report "moved $name"
    incr moved
  }
}
puts $report "cells moved    $moved"
close $report
puts [read [open $out/reports/eco_patch.rpt]]
if {[llength $unrouted]} {
  flow_save $out/eco_2_route_unrouted.odb
  error "ECO: [llength $unrouted] nets have no wire after the route (database kept as eco_2_route_unrouted.odb)"
}
flow_save $out/eco_2_route.odb
