# SRAM setup and hold times under a level's SDC, one mode a session

source flow/lib/platform.tcl
set design $::env(DERATE_DESIGN)
set mode $::env(DERATE_MODE)
source flow/$design/setup.tcl
source flow/lib/flow.tcl
set_thread_count 2
set block_views [expr {[info exists ::env(DERATE_BLOCK_VIEWS)] ? $::env(DERATE_BLOCK_VIEWS) : "abstract"}]

# Design, from a database or a netlist
set input $::env(DERATE_INPUT)
if {![file readable $input]} {
  puts "SRAM DERATE FAIL: $input is missing"
  exit 1
}
source $platform_dir/liberty_suppressions.tcl
if {[file extension $input] eq ".odb"} {
  read_db $input
  flow_read_libs slow
} else {
  flow_read_views
  read_verilog $input
  link_design $design
}
read_sdc constraints/$design.$mode.sdc

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which leaves every SRAM untimed in shift mode: free the scan enable
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable]
}
if {[info exists ::env(DERATE_EXTRA)]} {
  source $::env(DERATE_EXTRA)
}

# Library check time of the worst path to a pin, or {} without a path
proc check_time {pin delay kind} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $delay -format full -digits 3
  set text [sta::redirect_string_end]
  if {[regexp {No paths found} $text]} {
    return {}
  }
  if {![regexp "\n\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time" $text -> value]} {
    puts "SRAM DERATE FAIL: no library $kind time in the report to $pin:\n$text"
    exit 1
  }
  return [expr {abs($value)}]
}

# Every SRAM input with a check, timed with the SDC as written and then
# with the checks at their library values
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] == 0} {
  puts "SRAM DERATE FAIL: no SRAM in $input"
  exit 1
}
set pins {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend pins $pin
    }
  }
}

proc measure {pins} {
  set times {}
  foreach pin $pins {
    lappend times [check_time $pin max setup] [check_time $pin min hold]
  }
  return $times
}

set derated [measure $pins]
set_timing_derate -early -cell_check 1.0 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */fakeram*]
set library [measure $pins]

# Each check must stand at 1.10 times its library time
set checked 0
set unconstrained 0
set misses {}
set sram_checked [dict create]
foreach pin $pins {derated_setup derated_hold} $derated {library_setup library_hold} $library {
  set name [get_full_name $pin]
  foreach kind {setup hold} with [list $derated_setup $derated_hold] without [list $library_setup $library_hold] {
    if {$with eq {} && $without eq {}} {
      incr unconstrained
      continue
    }
    if {$with eq {} || $without eq {}} {
      lappend misses "$name $kind: a path with one derate and none with the other"
      continue
    }
    incr checked
    dict set sram_checked [get_full_name [$pin instance]] 1
    if {abs($with - 1.10 * $without) > 0.01} {
      lappend misses [format "%s %s: %.3f ps against %.3f ps in the library (x%.3f)" $name $kind $with $without \
        [expr {$without > 0 ? $with / $without : 0}]]
    }
  }
}
foreach sram $srams {
  if {![dict exists $sram_checked [get_full_name $sram]]} {
    lappend misses "[get_full_name $sram]: no input with a timed check"
  }
}

puts [format "%s %s: %d SRAMs, %d checks on %d inputs, %d without a path" $design $mode \
  [llength $srams] $checked [llength $pins] $unconstrained]
if {[llength $misses] > 0} {
  foreach miss [lrange $misses 0 19] {
    puts "  $miss"
  }
  puts "SRAM DERATE FAIL: [llength $misses] of $checked SRAM checks not at 1.10 times their library time"
  exit 1
}
puts "SRAM DERATE PASS: $checked SRAM checks at 1.10 times their library time"
