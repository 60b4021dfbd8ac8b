# dpam_top bus repeaters

# Every net but the clock that reaches two or more partitions (table data
# and address, the partitions' reset and scan enable) gets a repeater beside
# each partition pin and one between each pair of partitions, north and south
# of the loader. Repair then only has to reach the two pair repeaters. Left to repair alone, one BUFx2
# at the south end of a 230 um net served two partitions and missed the slew
# limit by 59 ps at SS (run r09).
set bus_buffer BUFx4_ASAP7_75t_L
set bus_pin_offset 2.0
set bus_pair_offset 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bus_nets {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    set partition [expr {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster dpam_chain]}]
    if {$partition && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] >= 2} {
    lappend bus_nets $pins
  }
}

set repeaters 0
foreach pins $bus_nets {
  set leaves {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {[$box xMin] / double($dbu) - $bus_pin_offset}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr repeaters
    set buffer [insert_buffer -buffer_cell $bus_buffer -location [list $x $y] -buffer_name bus_repeater_$repeaters \
      -net_name bus_net_$repeaters -load_pins [list [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]]
    lappend leaves [list $y $x [get_full_name $buffer]]
  }

  set leaves [lsort -real -index 0 $leaves]
  foreach {south north} $leaves {
    if {$north eq ""} continue
    set x [expr {min([lindex $south 1], [lindex $north 1]) + $bus_pin_offset - $bus_pair_offset}]
    set y [expr {([lindex $south 0] + [lindex $north 0]) / 2}]
    incr repeaters
    insert_buffer -buffer_cell $bus_buffer -location [list $x $y] -buffer_name bus_repeater_$repeaters \
      -net_name bus_net_$repeaters -load_pins [list [lindex $south 2]/A [lindex $north 2]/A]
  }
}
puts "Bus: [llength $bus_nets] nets to two or more partitions, $repeaters repeaters"

# Scan outputs. The chains are stitched after the ports got their buffers, so
# the last flop of a top chain would drive its port directly (scan_out[17] in
# run r08).
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [string match BUF* [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} continue

  set name [regsub -all {\W} [$bterm getName] _]
  set inst [odb::dbInst_create $block $port_master port_buffer_$name]
  set port_net [odb::dbNet_create $block port_net_$name]
  $bterm connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffers
}
puts "Bus: $port_buffers output ports given a buffer after stitching"
