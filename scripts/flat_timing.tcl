# Flat timing of the top with the partition netlists, one corner and mode

source flow/lib/platform.tcl
sta::set_thread_count 4

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "ERROR: input $name is missing or unreadable"
    exit 1
  }
  return $::env($name)
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {slow fast} || $mode ni {func shift}} {
  puts "ERROR: corner $corner or mode $mode unknown"
  exit 1
}
set out $::env(FLAT_OUT)
file mkdir $out

foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_liberty [macro_lib $macro]
}
read_verilog [input_file FLAT_TOP_NETLIST]
read_verilog [input_file FLAT_CHAIN_NETLIST]
link_design dpam_top

proc read_parasitics {} {
  read_spef [input_file FLAT_TOP_SPEF]
  set chain_spef [input_file FLAT_CHAIN_SPEF]
  foreach copy {u_chain0 u_chain1 u_chain2 u_chain3} {
    read_spef -path $copy $chain_spef
  }
}

# Parasitics go first, as in sign-off, because the port budgets take their
# reference register from the annotated clock arrivals. With the SDC first,
# the layout of run r09 was measured from a register 38 ps ahead of the mean
# at FF. The SPEF is read again after the SDC, whose port loads are otherwise
# timed wrongly.
read_parasitics
if {![info exists ::env(FLAT_IDEAL_CLOCKS)] || $::env(FLAT_IDEAL_CLOCKS) ne "1"} {
  set ::clock_tree_built 1
}
read_sdc constraints/dpam_top.$mode.sdc
read_parasitics

# Parasitics must reach all but a few drivers
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
set instances [llength [get_cells -hierarchical *]]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || $unannotated > 0.01 * $instances} {
  puts "ERROR: parasitics missing on many drivers:\n$text"
  exit 1
}

set failed 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e10} {
    puts "ERROR: no $check paths"
    exit 1
  }
  set wns [expr {min(0.0, [sta::time_sta_ui $worst])}]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  puts [format "FIGURE flat_%s_%s_%s_wns_ps %.1f" $corner $mode $check $wns]
  puts [format "FIGURE flat_%s_%s_%s_tns_ps %.1f (%d endpoints)" $corner $mode $check $tns $count]
  if {$wns < 0} {
    set failed 1
  }
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out/${corner}_${mode}_$check.rpt
}

# Mean clk arrival at the top's registers, the partitions' and all of them.
# The top's SDC lowers the minimum input delays on clk by the first mean
# minus the last where the partitions are blocks (doc/budgets.rst).
if {$mode eq "func"} {
  set sums [dict create top 0.0 partition 0.0 all 0.0]
  set counts [dict create top 0 partition 0 all 0]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set time [lindex [dict values $corners] 0]
    set group [expr {[string match u_chain* [sta::get_full_name $pin]] ? "partition" : "top"}]
    foreach key [list $group all] {
      dict set sums $key [expr {[dict get $sums $key] + $time}]
      dict incr counts $key
    }
  }
  foreach key {top partition all} {
    if {![dict get $counts $key]} {
      puts "ERROR: no $key register on clk"
      exit 1
    }
    set mean($key) [sta::time_sta_ui [expr {[dict get $sums $key] / [dict get $counts $key]}]]
    puts [format "FIGURE flat_%s_clk_mean_arrival_%s_ps %.1f (%d registers)" $corner $key $mean($key) [dict get $counts $key]]
  }
  puts [format "FIGURE flat_%s_clk_partition_offset_ps %.1f" $corner [expr {$mean(top) - $mean(all)}]]
}

if {$failed} {
  puts "flat timing $corner $mode FAIL"
  exit 1
}
puts "flat timing $corner $mode PASS"
