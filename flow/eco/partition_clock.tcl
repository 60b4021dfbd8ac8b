# Mean clk arrival at the released partition's registers, counted from its
# clk pin, at one corner: its routed netlist and SPEF, and the SDC that its
# timing views were written from (no driving cell on clk). The ECO's repair
# adds the top's arrival at each partition's clk pin to it, to judge sample
# and scan input hold from the mean over every register, as flat timing of
# the hierarchy does (doc/budgets.rst, "Port budgets").

source flow/lib/platform.tcl
sta::set_thread_count 4

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "ERROR: input $name is missing or unreadable"
    exit 1
  }
  return $::env($name)
}

set corner $::env(ECO_CORNER)
if {$corner ni {slow fast}} {
  puts "ERROR: corner $corner unknown"
  exit 1
}
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_liberty [macro_lib $macro]
}
read_verilog [input_file ECO_CHAIN_NETLIST]
link_design dpam_chain
read_spef [input_file ECO_CHAIN_SPEF]
set ::clock_tree_built 1
read_sdc [input_file ECO_CHAIN_SDC]
read_spef [input_file ECO_CHAIN_SPEF]

set sum 0.0
set count 0
set arrivals [::clock_arrival::latencies]
if {![dict exists $arrivals clk]} {
  puts "ERROR: no register on clk"
  exit 1
}
dict for {pin corners} [dict get $arrivals clk] {
  set sum [expr {$sum + [lindex [dict values $corners] 0]}]
  incr count
}
if {$count < 1000} {
  puts "ERROR: only $count registers on clk"
  exit 1
}
set out [open $::env(ECO_OUT) w]
puts $out [format "corner %s registers %d mean_ps %.2f" $corner $count [sta::time_sta_ui [expr {$sum / $count}]]]
close $out
puts [read [open $::env(ECO_OUT)]]
