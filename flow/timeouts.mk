# Time-outs of every flow stage and project script, in seconds, in one place.
#
# A time-out guards against a hang; it is not a performance bar. Each one is
# at least 3 times the longest run time on record for what it guards (the
# factor is never below 2.5), so a machine of the project's kind that is
# slower than the ones on record still finishes. Run times on record:
#   partition route stage  38 min (r06), 85.2 (r08), 79.1 (r12), 93 (the
#                          1.0 build resumed on a slower machine); the
#                          longest stage of the flow
#   top route stage        28.7 min (r05), 52 (r10), 58.6 (r11), 51.6 (r12),
#                          62.5 (the resumed 1.0 build)
#   top ECO stage          43.9 min (r09, the level routed again)
# Every stage writes its wall time to build/DESIGN/logs/STAGE.seconds and
# 'make stage-times' tables them against these time-outs; the run records
# quote that table.
TIMEOUT_FACTOR := 3

# Route: 3 x 93 min, rounded up to 280 min
FLOW_TIMEOUT_route := 16800
# The ECO stage may route its whole level again, so it has the route's
FLOW_TIMEOUT_eco := 16800
# The release 1.1 ECO's patch and repair steps route the top incrementally,
# which ran 72 minutes on the release database without finishing (the
# ECO is not converged yet): as the route stage
FLOW_TIMEOUT_eco_patch := 16800
FLOW_TIMEOUT_eco_repair := 16800
# Every other stage (synthesis, floorplan, placement, global route, tree,
# final, views, placement views): none has been recorded near 30 min
FLOW_TIMEOUT := 5400
# Inside the final stage, flow/stages/final.tcl gives the database rewrite
# and the stream-out 1200 s each (about a minute each at the top, r12)

# Project scripts. Scan shift and four-state reset simulations (each vvp
# run; the netlist compile inside scripts/scan_shift.tcl has 600 s)
SIM_TIMEOUT := 1800
# Verilator build of the netlist bench, idle power, IR and flat timing
POWER_TIMEOUT := 5400
# Each workload run of the netlist bench (scripts/activity.sh)
ACTIVITY_TIMEOUT := 3600
# Merged GDS and hand-off set
HANDOFF_TIMEOUT := 3600
# Short utility runs: a netlist written from a database, the size report,
# the cell models, the floorplan check, the congestion map, the GDS stubs
UTILITY_TIMEOUT := 1200
export ACTIVITY_TIMEOUT
