# Release 1.1: the released top with capture decimation, as an ECO on its
# routed database. The partition is the release 1.0 partition, from its views.
include = "signoff/dpam_top.limits.toml"
name = "dpam_top-eco"
design = "designs/dpam_top_eco.json"
# Patience multiplies each tool's time-out (the command gives its DRC run
# 90 minutes and most other tools 60). The slowest tool on record at this
# level is the DRC run, 3,822 s (the resumed 1.0 build): at 4 it has 360 min,
# a headroom of 5.7; the IR run (1,645 s) has 240 min, 8.8. Both are above
# the flow's factor of 3 (flow/timeouts.mk).
patience = 4
related_clocks = [["clk", "axi_clk"]]

# The partition's routed views; an early run may name its placement views
[vars]
chain_views = "build/views/dpam_chain"

[files]
synth = "build/eco/dpam_top/1_synth.v"
odb = "build/eco/dpam_top/6_final.odb"
gds = "build/eco/dpam_top/6_final.gds"

# The released top as the frozen flow rebuilds it. The ECO adds cells and
# reroutes their nets; ports, pins, their order, the outline and the place
# of every start cell stay. Exceptions: the 89 start cells that the patch
# step removes because the patch leaves them without a load (old record and
# enable gates of the capture and register file, with their hold, wire and
# placement buffers). Fill needs none: sign-off found no fill cell changed
# (run r14). The names are
# those of the step's report (build/eco/dpam_top/reports/eco_patch.rpt), and
# make eco-except fails when the two lists differ.
[frozen]
start = "build/dpam_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_4356_", "_4357_", "_4360_", "_4644_", "_4645_", "_5520_", "_5930_", "_5931_",
  "_5932_", "_5933_", "_5934_", "_5935_", "_5936_", "_5937_", "_5938_", "_5939_",
  "_5940_", "_5941_", "_5942_", "_5943_", "_5944_", "_5945_", "_5946_", "_5947_",
  "_5948_", "_5949_", "_5950_", "_5951_", "_5952_", "_5953_", "_5954_", "_5955_",
  "_5956_", "_5957_", "_5958_", "_5959_", "_5960_", "_5961_", "_5962_", "_6936_",
  "_6937_", "_6938_", "_6939_", "_6940_", "_6941_", "_6942_", "_6943_", "_6944_",
  "_6945_", "_6946_", "_6947_", "_6948_", "_7951_", "_7952_", "_7960_", "_7975_",
  "_8095_", "_8103_", "_8104_", "_8105_", "_8106_", "_8107_", "_8108_", "_8109_",
  "_8110_", "_8113_", "_8114_", "hold11215", "hold11264", "hold11286", "hold11287", "hold11342",
  "hold8181", "hold8182", "hold8183", "hold8184", "hold8862", "hold8863", "hold8864", "place4289",
  "place4291", "place4292", "place4293", "place4396", "place5029", "place5030", "wire6222", "wire6223",
  "wire6224",
]
reason = "the listed cells are the combinational cells and buffers that the patch leaves without a load, removed by the patch step"

# The ECO's own targets against the released top
# Cells added: the patch's 151 copied cells and 14 registers, the hold
# buffers of the route on global-route wires at the top's 30 ps margin, and
# the repair's buffers on extracted wires (run r14: 165, 123 and 13). 400
# leaves room for another draw of the global route; more would mean that the
# repair reached far beyond the change.
[[goal]]
figure = "cells_added"
max = 400

# No start cell moves: new cells are legalized with every start cell locked.
[[goal]]
figure = "cells_moved"
max = 0

# No start cell changes size: the route's hold repair only adds buffers, and
# the repair step's resizes fall on new cells (three patch cells in run r14);
# a resized start cell would overlap its locked neighbours.
[[goal]]
figure = "cells_resized"
max = 0

# Nets routed again: every net of the level. The ECO keeps the place of
# every start cell and routes the level whole on that placement, as the top's
# route stage did, since the incremental route of the changed nets on the
# released database did not converge (run r14's record). The bound is the
# level's net count after the ECO, 17,838 in run r14, rounded up.
[[goal]]
figure = "nets_rerouted"
max = 18000

[[mode]]
name = "func"
sdc = ["constraints/dpam_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpam_top.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a word access, so the byte offset bits are ignored, as the interface specification states"

# Gated clocks of idle chains and pipelines, watched around the main bench
[[extra_bench]]
top = "dpam_gate_tb"
files = ["build/eco/src/tb/dpam_tb.sv", "build/eco/src/tb/dpam_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stop", "+test=copy", "+test=capture", "+test=clk_reset"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dpam_chain"
lef = "$chain_views/dpam_chain.lef"
gds = "build/dpam_chain/6_final.gds"
lib = { slow = "$chain_views/dpam_chain_slow.lib", typical = "$chain_views/dpam_chain_typical.lib", fast = "$chain_views/dpam_chain_fast.lib" }

# Port budgets that the specification leaves to this level

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dfe_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "pa_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously by the SoC and synchronized in their own domains"

# Each active SRAM at the specification's power for IR: 3 mW a 256x32, 6 mW a 256x128
[power]
workload = "test=workload"
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x128 = 6.0
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Bumps at 25 um plus a multiple of 50 um, VDD where the column and row
# numbers add up to an even number. Each is fed at nine points on M9, the
# three straps of its own net under a 20 um pad, at the bump centre and 7 um
# above and below it. The 20 um pad is the footprint that our own IR script
# assumes for the 50 um bump pitch.
sources.VDD = [
  ["M9", 20.313, 18.0], ["M9", 26.563, 18.0], ["M9", 32.813, 18.0],
  ["M9", 20.313, 25.0], ["M9", 26.563, 25.0], ["M9", 32.813, 25.0],
  ["M9", 20.313, 32.0], ["M9", 26.563, 32.0], ["M9", 32.813, 32.0],
  ["M9", 20.313, 118.0], ["M9", 26.563, 118.0], ["M9", 32.813, 118.0],
  ["M9", 20.313, 125.0], ["M9", 26.563, 125.0], ["M9", 32.813, 125.0],
  ["M9", 20.313, 132.0], ["M9", 26.563, 132.0], ["M9", 32.813, 132.0],
  ["M9", 20.313, 218.0], ["M9", 26.563, 218.0], ["M9", 32.813, 218.0],
  ["M9", 20.313, 225.0], ["M9", 26.563, 225.0], ["M9", 32.813, 225.0],
  ["M9", 20.313, 232.0], ["M9", 26.563, 232.0], ["M9", 32.813, 232.0],
  ["M9", 20.313, 318.0], ["M9", 26.563, 318.0], ["M9", 32.813, 318.0],
  ["M9", 20.313, 325.0], ["M9", 26.563, 325.0], ["M9", 32.813, 325.0],
  ["M9", 20.313, 332.0], ["M9", 26.563, 332.0], ["M9", 32.813, 332.0],
  ["M9", 20.313, 418.0], ["M9", 26.563, 418.0], ["M9", 32.813, 418.0],
  ["M9", 20.313, 425.0], ["M9", 26.563, 425.0], ["M9", 32.813, 425.0],
  ["M9", 20.313, 432.0], ["M9", 26.563, 432.0], ["M9", 32.813, 432.0],
  ["M9", 70.313, 68.0], ["M9", 76.563, 68.0], ["M9", 82.813, 68.0],
  ["M9", 70.313, 75.0], ["M9", 76.563, 75.0], ["M9", 82.813, 75.0],
  ["M9", 70.313, 82.0], ["M9", 76.563, 82.0], ["M9", 82.813, 82.0],
  ["M9", 70.313, 168.0], ["M9", 76.563, 168.0], ["M9", 82.813, 168.0],
  ["M9", 70.313, 175.0], ["M9", 76.563, 175.0], ["M9", 82.813, 175.0],
  ["M9", 70.313, 182.0], ["M9", 76.563, 182.0], ["M9", 82.813, 182.0],
  ["M9", 70.313, 268.0], ["M9", 76.563, 268.0], ["M9", 82.813, 268.0],
  ["M9", 70.313, 275.0], ["M9", 76.563, 275.0], ["M9", 82.813, 275.0],
  ["M9", 70.313, 282.0], ["M9", 76.563, 282.0], ["M9", 82.813, 282.0],
  ["M9", 70.313, 368.0], ["M9", 76.563, 368.0], ["M9", 82.813, 368.0],
  ["M9", 70.313, 375.0], ["M9", 76.563, 375.0], ["M9", 82.813, 375.0],
  ["M9", 70.313, 382.0], ["M9", 76.563, 382.0], ["M9", 82.813, 382.0],
  ["M9", 70.313, 468.0], ["M9", 76.563, 468.0], ["M9", 82.813, 468.0],
  ["M9", 70.313, 475.0], ["M9", 76.563, 475.0], ["M9", 82.813, 475.0],
  ["M9", 70.313, 482.0], ["M9", 76.563, 482.0], ["M9", 82.813, 482.0],
  ["M9", 120.313, 18.0], ["M9", 126.563, 18.0], ["M9", 132.813, 18.0],
  ["M9", 120.313, 25.0], ["M9", 126.563, 25.0], ["M9", 132.813, 25.0],
  ["M9", 120.313, 32.0], ["M9", 126.563, 32.0], ["M9", 132.813, 32.0],
  ["M9", 120.313, 118.0], ["M9", 126.563, 118.0], ["M9", 132.813, 118.0],
  ["M9", 120.313, 125.0], ["M9", 126.563, 125.0], ["M9", 132.813, 125.0],
  ["M9", 120.313, 132.0], ["M9", 126.563, 132.0], ["M9", 132.813, 132.0],
  ["M9", 120.313, 218.0], ["M9", 126.563, 218.0], ["M9", 132.813, 218.0],
  ["M9", 120.313, 225.0], ["M9", 126.563, 225.0], ["M9", 132.813, 225.0],
  ["M9", 120.313, 232.0], ["M9", 126.563, 232.0], ["M9", 132.813, 232.0],
  ["M9", 120.313, 318.0], ["M9", 126.563, 318.0], ["M9", 132.813, 318.0],
  ["M9", 120.313, 325.0], ["M9", 126.563, 325.0], ["M9", 132.813, 325.0],
  ["M9", 120.313, 332.0], ["M9", 126.563, 332.0], ["M9", 132.813, 332.0],
  ["M9", 120.313, 418.0], ["M9", 126.563, 418.0], ["M9", 132.813, 418.0],
  ["M9", 120.313, 425.0], ["M9", 126.563, 425.0], ["M9", 132.813, 425.0],
  ["M9", 120.313, 432.0], ["M9", 126.563, 432.0], ["M9", 132.813, 432.0],
  ["M9", 170.313, 68.0], ["M9", 176.563, 68.0], ["M9", 182.813, 68.0],
  ["M9", 170.313, 75.0], ["M9", 176.563, 75.0], ["M9", 182.813, 75.0],
  ["M9", 170.313, 82.0], ["M9", 176.563, 82.0], ["M9", 182.813, 82.0],
  ["M9", 170.313, 168.0], ["M9", 176.563, 168.0], ["M9", 182.813, 168.0],
  ["M9", 170.313, 175.0], ["M9", 176.563, 175.0], ["M9", 182.813, 175.0],
  ["M9", 170.313, 182.0], ["M9", 176.563, 182.0], ["M9", 182.813, 182.0],
  ["M9", 170.313, 268.0], ["M9", 176.563, 268.0], ["M9", 182.813, 268.0],
  ["M9", 170.313, 275.0], ["M9", 176.563, 275.0], ["M9", 182.813, 275.0],
  ["M9", 170.313, 282.0], ["M9", 176.563, 282.0], ["M9", 182.813, 282.0],
  ["M9", 170.313, 368.0], ["M9", 176.563, 368.0], ["M9", 182.813, 368.0],
  ["M9", 170.313, 375.0], ["M9", 176.563, 375.0], ["M9", 182.813, 375.0],
  ["M9", 170.313, 382.0], ["M9", 176.563, 382.0], ["M9", 182.813, 382.0],
  ["M9", 170.313, 468.0], ["M9", 176.563, 468.0], ["M9", 182.813, 468.0],
  ["M9", 170.313, 475.0], ["M9", 176.563, 475.0], ["M9", 182.813, 475.0],
  ["M9", 170.313, 482.0], ["M9", 176.563, 482.0], ["M9", 182.813, 482.0],
]
sources.VSS = [
  ["M9", 17.188, 68.0], ["M9", 23.438, 68.0], ["M9", 29.688, 68.0],
  ["M9", 17.188, 75.0], ["M9", 23.438, 75.0], ["M9", 29.688, 75.0],
  ["M9", 17.188, 82.0], ["M9", 23.438, 82.0], ["M9", 29.688, 82.0],
  ["M9", 17.188, 168.0], ["M9", 23.438, 168.0], ["M9", 29.688, 168.0],
  ["M9", 17.188, 175.0], ["M9", 23.438, 175.0], ["M9", 29.688, 175.0],
  ["M9", 17.188, 182.0], ["M9", 23.438, 182.0], ["M9", 29.688, 182.0],
  ["M9", 17.188, 268.0], ["M9", 23.438, 268.0], ["M9", 29.688, 268.0],
  ["M9", 17.188, 275.0], ["M9", 23.438, 275.0], ["M9", 29.688, 275.0],
  ["M9", 17.188, 282.0], ["M9", 23.438, 282.0], ["M9", 29.688, 282.0],
  ["M9", 17.188, 368.0], ["M9", 23.438, 368.0], ["M9", 29.688, 368.0],
  ["M9", 17.188, 375.0], ["M9", 23.438, 375.0], ["M9", 29.688, 375.0],
  ["M9", 17.188, 382.0], ["M9", 23.438, 382.0], ["M9", 29.688, 382.0],
  ["M9", 17.188, 468.0], ["M9", 23.438, 468.0], ["M9", 29.688, 468.0],
  ["M9", 17.188, 475.0], ["M9", 23.438, 475.0], ["M9", 29.688, 475.0],
  ["M9", 17.188, 482.0], ["M9", 23.438, 482.0], ["M9", 29.688, 482.0],
  ["M9", 67.188, 18.0], ["M9", 73.438, 18.0], ["M9", 79.688, 18.0],
  ["M9", 67.188, 25.0], ["M9", 73.438, 25.0], ["M9", 79.688, 25.0],
  ["M9", 67.188, 32.0], ["M9", 73.438, 32.0], ["M9", 79.688, 32.0],
  ["M9", 67.188, 118.0], ["M9", 73.438, 118.0], ["M9", 79.688, 118.0],
  ["M9", 67.188, 125.0], ["M9", 73.438, 125.0], ["M9", 79.688, 125.0],
  ["M9", 67.188, 132.0], ["M9", 73.438, 132.0], ["M9", 79.688, 132.0],
  ["M9", 67.188, 218.0], ["M9", 73.438, 218.0], ["M9", 79.688, 218.0],
  ["M9", 67.188, 225.0], ["M9", 73.438, 225.0], ["M9", 79.688, 225.0],
  ["M9", 67.188, 232.0], ["M9", 73.438, 232.0], ["M9", 79.688, 232.0],
  ["M9", 67.188, 318.0], ["M9", 73.438, 318.0], ["M9", 79.688, 318.0],
  ["M9", 67.188, 325.0], ["M9", 73.438, 325.0], ["M9", 79.688, 325.0],
  ["M9", 67.188, 332.0], ["M9", 73.438, 332.0], ["M9", 79.688, 332.0],
  ["M9", 67.188, 418.0], ["M9", 73.438, 418.0], ["M9", 79.688, 418.0],
  ["M9", 67.188, 425.0], ["M9", 73.438, 425.0], ["M9", 79.688, 425.0],
  ["M9", 67.188, 432.0], ["M9", 73.438, 432.0], ["M9", 79.688, 432.0],
  ["M9", 117.188, 68.0], ["M9", 123.438, 68.0], ["M9", 129.688, 68.0],
  ["M9", 117.188, 75.0], ["M9", 123.438, 75.0], ["M9", 129.688, 75.0],
  ["M9", 117.188, 82.0], ["M9", 123.438, 82.0], ["M9", 129.688, 82.0],
  ["M9", 117.188, 168.0], ["M9", 123.438, 168.0], ["M9", 129.688, 168.0],
  ["M9", 117.188, 175.0], ["M9", 123.438, 175.0], ["M9", 129.688, 175.0],
  ["M9", 117.188, 182.0], ["M9", 123.438, 182.0], ["M9", 129.688, 182.0],
  ["M9", 117.188, 268.0], ["M9", 123.438, 268.0], ["M9", 129.688, 268.0],
  ["M9", 117.188, 275.0], ["M9", 123.438, 275.0], ["M9", 129.688, 275.0],
  ["M9", 117.188, 282.0], ["M9", 123.438, 282.0], ["M9", 129.688, 282.0],
  ["M9", 117.188, 368.0], ["M9", 123.438, 368.0], ["M9", 129.688, 368.0],
  ["M9", 117.188, 375.0], ["M9", 123.438, 375.0], ["M9", 129.688, 375.0],
  ["M9", 117.188, 382.0], ["M9", 123.438, 382.0], ["M9", 129.688, 382.0],
  ["M9", 117.188, 468.0], ["M9", 123.438, 468.0], ["M9", 129.688, 468.0],
  ["M9", 117.188, 475.0], ["M9", 123.438, 475.0], ["M9", 129.688, 475.0],
  ["M9", 117.188, 482.0], ["M9", 123.438, 482.0], ["M9", 129.688, 482.0],
  ["M9", 167.188, 18.0], ["M9", 173.438, 18.0], ["M9", 179.688, 18.0],
  ["M9", 167.188, 25.0], ["M9", 173.438, 25.0], ["M9", 179.688, 25.0],
  ["M9", 167.188, 32.0], ["M9", 173.438, 32.0], ["M9", 179.688, 32.0],
  ["M9", 167.188, 118.0], ["M9", 173.438, 118.0], ["M9", 179.688, 118.0],
  ["M9", 167.188, 125.0], ["M9", 173.438, 125.0], ["M9", 179.688, 125.0],
  ["M9", 167.188, 132.0], ["M9", 173.438, 132.0], ["M9", 179.688, 132.0],
  ["M9", 167.188, 218.0], ["M9", 173.438, 218.0], ["M9", 179.688, 218.0],
  ["M9", 167.188, 225.0], ["M9", 173.438, 225.0], ["M9", 179.688, 225.0],
  ["M9", 167.188, 232.0], ["M9", 173.438, 232.0], ["M9", 179.688, 232.0],
  ["M9", 167.188, 318.0], ["M9", 173.438, 318.0], ["M9", 179.688, 318.0],
  ["M9", 167.188, 325.0], ["M9", 173.438, 325.0], ["M9", 179.688, 325.0],
  ["M9", 167.188, 332.0], ["M9", 173.438, 332.0], ["M9", 179.688, 332.0],
  ["M9", 167.188, 418.0], ["M9", 173.438, 418.0], ["M9", 179.688, 418.0],
  ["M9", 167.188, 425.0], ["M9", 173.438, 425.0], ["M9", 179.688, 425.0],
  ["M9", 167.188, 432.0], ["M9", 173.438, 432.0], ["M9", 179.688, 432.0],
]
