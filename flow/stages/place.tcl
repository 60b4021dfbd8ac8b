# Placement: global placement, scan stitching, repair and legalization

source flow/lib/platform.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

flow_read_db build/$design/2_floorplan.odb
flow_read_sdc
flow_layers
set_dont_use $dont_use_cells

# Port buffers, then timing-driven global placement
remove_buffers
buffer_ports
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Chains follow the placement
scan_stitch $scan_chains $sync_first_stage build/$design/reports/scan_chains.txt
estimate_parasitics -placement

# The level's own repeaters for long buses, then slew, capacitance and
# fanout, then legal sites
if {[file exists flow/$design/place.tcl]} {
  source flow/$design/place.tcl
}
set repair_args {}
if {[info exists max_wire_length]} {
  set repair_args [list -max_wire_length $max_wire_length]
}
repair_design {*}$repair_args
detailed_placement
estimate_parasitics -placement

# Setup at the slow corner, then legalize the repairs
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

# Port and repair buffers join the supply nets
global_connect

flow_report place
flow_image build/$design/reports/place.png
flow_save build/$design/3_place.odb
