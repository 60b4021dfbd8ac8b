# dpam_top ECO settings. Placement plans the table bus and buffers the scan
# outputs, and the route stage splits slow clock leaves, so the ECO repairs
# only setup or hold misses on the extracted wires. Its whole-level reroute
# moved the partitions' clock pins 47 ps apart at FF in run r09 (20 ps before).
set eco_repair_design 0
set eco_port_buffers 0
set eco_clock_slew 0
