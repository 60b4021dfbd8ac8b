include = "signoff/dpam_chain.limits.toml"
design = "designs/dpam_chain.json"
# Patience multiplies each tool's time-out (the command gives its DRC run
# 90 minutes and most other tools 60). The slowest tool on record at this
# level is the DRC run, 1,441 s (the resumed 1.0 build): at 2 it has 180 min,
# a headroom of 7.5, above the flow's factor of 3 (flow/timeouts.mk).
patience = 2

[files]
synth = "build/dpam_chain/1_synth.v"
odb = "build/dpam_chain/6_final.odb"
gds = "build/dpam_chain/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpam_chain.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpam_chain.shift.sdc"]

# Gated clocks of idle chains and pipelines, watched around the main bench
[[extra_bench]]
top = "dpam_gate_tb"
files = ["rtl/dpam_top*.v", "rtl/dpam_sync.v", "rtl/dpam_sram_256x128.v", "tb/dpam_tb.sv", "tb/dpam_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stop", "+test=copy", "+test=capture", "+test=clk_reset"]

[[macro]]
name = "fakeram7_256x32"

# The partition is tested where it stands, in the top's bench
[[macro]]
name = "fakeram_256x128"

# Port budgets of the partition, derived in "Partition timing budgets"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dfe_*"
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "pa_*"
modes = ["func"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "tbl_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "cap_*"
modes = ["func"]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "clk_en"
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = "run"
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and placement"

# Each active SRAM at the specification's power for IR: 3 mW a 256x32, 6 mW a 256x128
[power]
workload = "test=workload"
macro_mw.fakeram7_256x32 = 3.0
from_ns = "full_start_ns"
to_ns = "full_end_ns"
