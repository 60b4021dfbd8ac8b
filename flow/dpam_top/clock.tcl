# dpam_top clock plan

set clock_wire_layer M5
set clock_tree_args {
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -root_buf BUFx12f_ASAP7_75t_L
  -repair_clock_nets
  -dont_use_dummy_load
}
set setup_margin 10
set hold_margin 20

# Run r09's route stage met hold with 20 ps on global-route wires and missed
# by 4.1 ps on the extracted ones (scan inputs of the register file). The
# tree stage cannot take 30 ps: its repair stops at the buffer limit (4,285
# buffers, run r10).
set route_hold_margin 30

# Loader and capture gates in LVT and stronger than the wrapper's ICGx1
set gate_sizes {
  * ICGx4_ASAP7_75t_L
}

# The SRAMs sit behind the loader and capture gates with those blocks'
# registers. Off the tree while it is built, they would otherwise get a macro
# tree with the partitions, clocked well before their own registers.
set sram_masters {fakeram7_256x32 fakeram_256x128}

proc clock_before_tree {} {
  clock_size_gates $::gate_sizes
  set ::detached_srams [clock_detach_macros $::sram_masters clk]
}

# SRAMs back onto their registers' leaves. axi_clk has its own small tree,
# which gets delay at its root until its registers meet clk's mean arrival,
# because paths between the two clocks are timed as one synchronous cycle.
proc clock_after_tree {} {
  clock_center_leaves 8
  clock_split_wide_leaves 40
  clock_attach_srams $::detached_srams BUFx12f_ASAP7_75t_L
  estimate_parasitics -placement
  set groups [clock_sink_groups]
  set clk_registers {}
  set axi_registers {}
  foreach pin [dict get $groups registers] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"axi_clk" in $clocks} {
      lappend axi_registers $pin
    } else {
      lappend clk_registers $pin
    }
  }
  set target [clock_mean_arrival $clk_registers slow]
  set root {}
  foreach iterm [[[[ord::get_db_block] findBTerm axi_clk] getNet] getITerms] {
    lappend root [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  clock_delay_pins $root $target BUFx4_ASAP7_75t_L $axi_registers 30
  clock_report build/dpam_top/reports/cts_tree.rpt
}

# The capture block's registers stand along the column, and the tree left
# leaves that reach registers up to 133 um apart (run r10, 103 ps of slew at
# SS, which the estimate read as 10 ps). Such a leaf is cut into groups whose
# registers lie within the span along the leaf's long side, and each group
# gets a copy of the leaf buffer beside it, fed from the same net, so every
# register keeps its number of stages.
proc clock_split_wide_leaves {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
        set sinks {}
        break
      }
      lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
    }
    if {[llength $sinks] < 2} continue

    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set axis [expr {$height > $width ? 1 : 0}]
    if {max($width, $height) <= $span * $dbu} continue

    set groups {}
    set group {}
    foreach sink [lsort -integer -index $axis $sinks] {
      if {[llength $group] && [lindex $sink $axis] - [lindex $group 0 $axis] > $span * $dbu} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    lappend groups $group

    set feed [[$driver findITerm A] getNet]
    set master [$driver getMaster]
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      if {$group eq [lindex $groups 0]} {
        $driver setLocation $x $y
        continue
      }
      incr added
      set buffer [odb::dbInst_create $block $master clock_leaf_$added]
      set leaf [odb::dbNet_create $block clock_leaf_net_$added]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $leaf
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr split
  }
  puts "Clock: $split leaves wider than $span um split, $added leaf buffers added"
}

# Register clock pins within 45 ps on global-route wires, against the
# sign-off limit of 60 ps at TT. Leaves that detour, such as the capture
# block's (99.6 ps in run r09), are split by location before detailed routing.
proc clock_after_global_route {} {
  return [clock_repair_slew 45e-12 BUFx12f_ASAP7_75t_L 10]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the leaf whose driver is nearest. The loader's registers sit 140 to
# 200 um from its SRAMs, and all four on one leaf came out up to 500 ps late.
# The instance and its net take different names, because the netlist reader
# refuses a wire and a cell of one name.
proc clock_attach_srams {detached buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach item $detached {
    lassign $item name pin net_name
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [$block findNet $net_name]
    set best_distance inf
    foreach net [clock_leaf_nets [$block findNet $net_name]] {
      lassign [clock_driver_location $net] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set leaf $net
        set best_distance $distance
      }
    }
    set feed $leaf
    set driver [clock_net_driver $leaf]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      set feed [[$driver findITerm A] getNet]
    }

    incr count
    set buffer_inst [odb::dbInst_create $block $master sram_clkbuf_$count]
    set buffer_net [odb::dbNet_create $block sram_clk_$count]
    $buffer_net setSigType CLOCK
    [$buffer_inst findITerm A] connect $feed
    [$buffer_inst findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    set inst_box [$inst getBBox]
    set offset [expr {3 * $dbu}]
    if {$x < ([$inst_box xMin] + [$inst_box xMax]) / 2} {
      set buffer_x [expr {[$inst_box xMin] - $offset - [$master getWidth]}]
    } else {
      set buffer_x [expr {[$inst_box xMax] + $offset}]
    }
    $buffer_inst setLocation $buffer_x $y
    $buffer_inst setPlacementStatus PLACED
    puts "Clock: $name/$pin on sram_clkbuf_$count from [$feed getName]"
  }
}

# Hold uncertainty above the SDC's 8 ps on some clock pins, for repair only.
# SRAM inputs get 20 ps more, because the macros' edge pins move most between
# the estimate and extraction. The axi_clk registers get 30 ps more, because
# routing left axi_clk about 40 ps past clk and the shift mode times their
# ports against the mean of both trees. A pin's uncertainty replaces its
# clock's, so setup is given the SDC's 27 ps again.
proc clock_repair_margins {} {
  set groups [clock_sink_groups]
  set_clock_uncertainty -setup 27 [dict get $groups srams]
  set_clock_uncertainty -hold 28 [dict get $groups srams]
  set axi_registers {}
  foreach pin [dict get $groups registers] {
    if {"axi_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend axi_registers $pin
    }
  }
  set_clock_uncertainty -setup 27 $axi_registers
  set_clock_uncertainty -hold 38 $axi_registers
  puts "Clock: hold margins on [llength [dict get $groups srams]] SRAM and [llength $axi_registers] axi_clk clock pins"
}

# The tree stages repair against the SDC with those margins added
rename flow_read_sdc flow_read_sdc_plain
proc flow_read_sdc {} {
  flow_read_sdc_plain
  if {[info exists ::clock_tree_built]} {
    clock_repair_margins
  }
}
