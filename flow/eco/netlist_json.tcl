# A synthesized netlist as JSON, with cells, macros and the partition as
# black boxes that keep their pin directions (yosys -c)

yosys -import
source flow/lib/platform.tcl

foreach lib [cell_libs slow] {
  read_liberty -lib $lib
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_liberty -lib [macro_lib $macro]
}
read_verilog -lib $::env(ECO_PARTITION)
read_verilog $::env(ECO_NETLIST)
hierarchy -top dpam_top
write_json $::env(ECO_JSON)
