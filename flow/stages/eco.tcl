# ECO: the last setup and hold misses, repaired on the routed database with
# extracted parasitics. Fillers come out, repair runs on the extracted wires,
# the level is routed again on the repaired placement, and the rows are
# filled again. A level without a miss is copied unchanged.

source flow/lib/platform.tcl
source flow/lib/flow.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl
source flow/lib/clock.tcl
source scripts/clock_report.tcl

set corners {slow fast}
set block_views routed
set out build/$design
# Repair margins, and the slack under which a level is repaired at all
# (eco_trigger, in ps). A level's flow/LEVEL/eco.tcl may set them; the
# variable ECO_TRIGGER_PS raises the bar for a trial on a level without a miss.
set eco_margin_hold 5
set eco_margin_setup 5
set eco_trigger 0.0
# Repairs that a level's file may turn on: slew and capacitance on the
# extracted wires, a buffer on every output port that meets logic directly,
# and register clock pins over a slew limit (seconds; 0 for none)
set eco_repair_design 0
set eco_port_buffers 0
set eco_clock_slew 0
if {[file exists flow/$design/eco.tcl]} {
  source flow/$design/eco.tcl
}
if {[info exists ::env(ECO_TRIGGER_PS)]} {
  set eco_trigger $::env(ECO_TRIGGER_PS)
}
set eco_margin_hold [expr {max($eco_margin_hold, $eco_trigger)}]

flow_read_db_corners $out/5_route.odb $corners
set ::clock_tree_built 1
flow_read_sdc
flow_layers
set_dont_use $dont_use_cells

# Extraction as in the final stage: one rule set, read for each corner
proc eco_extract {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack over the corners, in ps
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

set report_file $out/reports/eco.rpt
set report [open $report_file w]

eco_extract $out/logs/eco_before.spef
lassign [eco_slack] setup hold
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out/reports/eco_hold_before.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/reports/eco_setup_before.rpt
puts $report [format "before         setup WNS %.1f ps, hold WNS %.1f ps (extracted, every corner)" $setup $hold]

set eco_extra [expr {$eco_repair_design || $eco_port_buffers || $eco_clock_slew > 0}]
if {$setup >= $eco_trigger && $hold >= $eco_trigger && !$eco_extra} {
  puts $report "action         none: no miss, 5_route.odb copied"
  close $report
  file copy -force $out/5_route.odb $out/5_eco.odb.tmp
  file rename -force $out/5_eco.odb.tmp $out/5_eco.odb

  # The copy keeps the source's time, which make would take for a stale file
  file mtime $out/5_eco.odb [clock seconds]
  puts [read [open $report_file]]
  exit
}

# Instances and their places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# An output port that a register or gate drives directly gets a buffer
proc eco_buffer_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || [string match BUF* [[$driver getMaster] getName]]} continue
    set name [regsub -all {\W} [$bterm getName] _]
    set inst [odb::dbInst_create $block $master port_buffer_$name]
    set port_net [odb::dbNet_create $block port_net_$name]
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $inst setLocation [expr {min(max([$box xMin], [lindex [[$block getCoreArea] ll] 0]), [lindex [[$block getCoreArea] ur] 0] - [$master getWidth])}] \
      [expr {min(max([$box yMin], [lindex [[$block getCoreArea] ll] 1]), [lindex [[$block getCoreArea] ur] 1] - [$master getHeight])}]
    $inst setPlacementStatus PLACED
    puts "ECO: port buffer on [$bterm getName], driven by [$driver getName]"
    incr count
  }
  return $count
}

remove_fillers
if {$setup < $eco_trigger} {
  repair_timing -setup -repair_tns 100 -setup_margin $eco_margin_setup
}
if {$eco_repair_design} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$eco_port_buffers} {
  puts $report "port buffers   [eco_buffer_ports]"
}
detailed_placement
if {$eco_clock_slew > 0} {
  puts $report "clock slew     [clock_repair_slew $eco_clock_slew BUFx12f_ASAP7_75t_L 10] leaf buffers moved or added"
  detailed_placement
}
repair_timing -hold -hold_margin $eco_margin_hold
detailed_placement
check_placement

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}

# The detailed router keeps no routed net apart from the nets it routes
# again: on a database that it did not route in this session, routing only
# the touched nets left over 500,000 markers after its first pass. Every
# signal wire is therefore taken up, and the level is routed again from new
# guides; the placement, apart from the repair, is unchanged.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts $report "changed        $changed instances; $destroyed signal nets routed again"
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -congestion_report_file $out/reports/eco_congestion.rpt -verbose

set drc_file $out/reports/eco_drc.rpt
detailed_route -output_drc $drc_file -verbose 1

# Nets left with markers are routed again from their guides
proc eco_marker_nets {drc_file} {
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
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
for {set round 1} {$round <= 2} {incr round} {
  set nets [eco_marker_nets $drc_file]
  if {![llength $nets]} break
  puts "ECO: round $round, [llength $nets] nets with markers routed again"
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $drc_file -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement

# Saved before the extraction below, which drops the router's patches
# (run r08's first ECO lost its minimum-area patches that way)
flow_save $out/5_eco.odb

eco_extract $out/logs/eco_after.spef
lassign [eco_slack] setup hold
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out/reports/eco_hold_after.rpt
set markers [expr {[file exists $drc_file] ? [regexp -all -line {^violation type} [read [open $drc_file]]] : 0}]
puts $report [format "after          setup WNS %.1f ps, hold WNS %.1f ps (extracted, every corner)" $setup $hold]
puts $report "DRC markers    $markers"
puts $report "stage time     [format %.1f [expr {([clock seconds] - $stage_start) / 60.0}]] min"
close $report
puts [read [open $report_file]]
