# Final: database, DEF, netlist, SPEF per corner, slack on extracted
# parasitics and the GDS

source flow/lib/platform.tcl
source flow/lib/flow.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl
source scripts/clock_report.tcl

set corners {slow fast}
set block_views routed
flow_read_db_corners build/$design/5_eco.odb $corners
set ::clock_tree_built 1
flow_read_sdc
flow_layers
global_connect

# insert_buffer appends one number to both names it is given, so a buffer
# and its net can share a name (clock_delay_106249 in run r10), which netlist
# readers refuse. Such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Final: $renamed nets renamed apart from their buffers"

# Database and DEF first: extraction drops the router's patches
set out build/$design
write_def $out/6_final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $out/6_final.v
exec -ignorestderr timeout 1200 openroad -threads $flow_threads -no_init -no_splash -exit flow/stages/final_db.tcl \
  > build/$design/logs/final_db.log 2>@1

# ASAP7 has one extraction rule set, so every corner's SPEF is the same
# extraction under its own name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final_slow.spef
foreach corner {typical fast} {
  file copy -force $out/6_final_slow.spef $out/6_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/6_final_$corner.spef
}

flow_report final
flow_report_corners final $corners
clock_report $out/reports/final_clock.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $out/reports/final_hold.rpt

# Stream: the DEF's wiring with every cell's own layout
set stream_args [list --tech $platform_dir/KLayout/asap7.lyt --def $out/6_final.def --top $design \
  --empty {fakeram.*} --out $out/6_final.gds]
foreach lef [concat [list $tech_lef] [cell_lefs] [lmap macro $macros {macro_lef $macro}]] {
  lappend stream_args --lef $lef
}
foreach block [flow_blocks] {
  lappend stream_args --lef [flow_block_lef $block] --block build/$block/6_final.gds
}
foreach gds [cell_gds] {
  lappend stream_args --gds $gds
}
exec -ignorestderr timeout 1200 $::env(PYTHON_EXE) flow/lib/stream.py {*}$stream_args >@ stdout
